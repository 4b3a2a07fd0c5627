import sys

import numpy as np

from model import dpe
from model.scene import Noise, region_map, stereo_pair, texture


# LITERAL FORMULAS

def literal_gradient(row, column):
    width = len(row)

    def pixel(c):
        return int(row[min(max(c, 0), width - 1)])

    value = (pixel(column + 1) - pixel(column - 1)) >> 2
    return max(-128, min(127, value))


def literal_band(mono, color, config, disparity_range, blocks):
    width = config.width
    gm = [[literal_gradient(mono[r], c) for c in range(width)] for r in range(8)]
    gc = [[literal_gradient(color[r], c) for c in range(width)] for r in range(8)]

    def cost_cm(b, d):
        return sum(abs(gc[r][8 * b + i] - gm[r][8 * b + i - d]) for r in range(8) for i in range(8))

    def cost_mc(m, d):
        return sum(abs(gm[r][8 * m + i] - gc[r][8 * m + i + d]) for r in range(8) for i in range(8))

    def best(costs):
        low = min(costs.values())
        return min(d for d, c in costs.items() if c == low)

    dmc_cache = {}

    def dmc(m):
        if m not in dmc_cache:
            allowed = [d for d in range(disparity_range) if d == 0 or 8 * m + 7 + d <= width - 1]
            dmc_cache[m] = best({d: cost_mc(m, d) for d in allowed})
        return dmc_cache[m]

    results = {}
    for b in blocks:
        costs = {d: cost_cm(b, d) for d in range(disparity_range)}
        dcm = best(costs)
        texture = sum(abs(gc[r][8 * b + i]) for r in range(8) for i in range(8))
        m = (8 * b - dcm) // 8
        valid = costs[dcm] * 16 <= texture * config.threshold and abs(dmc(m) - dcm) <= 1
        pixels = []
        for r in range(8):
            for i in range(8):
                x = 8 * b + i
                if valid:
                    y = ((int(mono[r][x - dcm]) * config.gain + 512) >> 10) + config.offset
                    pixels.append((min(max(y, 0), 1023), 0))
                else:
                    pixels.append((int(color[r][x]), 1))
        results[b] = (dcm, costs[dcm], texture, valid, pixels)
    return results


def compare_band(mono, color, config, disparity_range, blocks):
    match = dpe.match_band(mono, color, config.threshold, disparity_range)
    luma, flag = dpe.transfer(mono, color, match, config)
    expected = literal_band(mono, color, config, disparity_range, blocks)
    failures = 0
    for b, (dcm, cost, texture, valid, pixels) in expected.items():
        got = (int(match.dcm[b]), int(match.cost[b]), int(match.texture[b]), bool(match.valid[b]))
        columns = slice(8 * b - dpe.MARGIN, 8 * b - dpe.MARGIN + 8)
        got_pixels = list(zip(luma[:, columns].ravel().tolist(), flag[:, columns].ravel().tolist()))
        if got != (dcm, cost, texture, valid) or got_pixels != pixels:
            print(f"  block {b}: vectorised {got}, literal {(dcm, cost, texture, valid)}")
            failures += 1
    return failures, int(match.valid[blocks].sum())


# STREAM RULES

def stream_checks():
    config = dpe.FrameConfig(width=136)
    band = np.arange(8 * 136).reshape(8, 136) % 1024
    tlast = np.zeros((8, 136), dtype=np.int64)
    tlast[:, -1] = 1
    tuser = np.zeros((8, 136), dtype=np.int64)
    tuser[0, 0] = 1
    first = dpe.encode_input(tuser, tlast, band).ravel()
    later = dpe.encode_input(np.zeros_like(tuser), tlast, band).ravel()
    junk = dpe.encode_input([0, 0, 0], [0, 1, 0], [5, 6, 7])
    checks = []

    def segment(mono, color, frames):
        return dpe.run_segment(dpe.decode_input(mono), dpe.decode_input(color), [config] * frames)

    # clean frame of two bands after junk
    result = segment(np.concatenate([junk, first, later]), np.concatenate([first, later]), 1)
    checks.append(("junk before TUSER is dropped", result.status == 0 and len(result.output) == 2 * 8 * 8))

    # restart in the middle of band 1
    result = segment(np.concatenate([first, later[:300], first]), np.concatenate([first, later[:20], first]), 2)
    checks.append(("restart drops both partial bands", result.status == dpe.MONO_SOF_DROP | dpe.COLOR_SOF_DROP))
    checks.append(("restart keeps band 0 of both frames", [b.tag for b in result.bands] == [(0, 0), (1, 0)]))

    # color completes a band that mono drops
    result = segment(np.concatenate([first, later[:300], first]), np.concatenate([first, later, first]), 2)
    checks.append(("band only color completed is unpaired", result.status == dpe.MONO_SOF_DROP | dpe.UNPAIRED))

    # mono still receiving the band at the end
    result = segment(np.concatenate([first, later[:300]]), np.concatenate([first, later]), 1)
    checks.append(("band the other camera can complete is pending", result.status == 0 and result.pending == [(0, 1)]))

    # TLAST on the wrong column
    bad = first.copy()
    bad[100] |= 1 << 10
    result = segment(bad, first, 1)
    checks.append(("extra TLAST sets the mono line error", result.status == dpe.MONO_LINE_ERR))
    return checks


def main():
    noise = Noise(7)
    failures = 0
    cases = ((136, [16], 128, [(0, 40)]), (200, [16, 19, 20, 24], 96, [(0, 13), (150, -1)]), (640, [16, 17, 40, 45, 50, 60, 78, 79], 112, [(0, 40), (300, -1), (420, 3)]))
    for width, blocks, disparity_range, regions in cases:
        world = texture(noise, 8, width + 128, 40)
        other = texture(noise, 8, width, 40)
        disparity = region_map(8, width, regions)
        color, mono = stereo_pair(noise, world, disparity, other=other, jitter=3)
        config = dpe.FrameConfig(width=width, threshold=16, gain=1100, offset=-20)
        failed, valid = compare_band(mono, color, config, disparity_range, blocks)
        print(f"W={width} D={disparity_range}: {len(blocks)} blocks against the literal formulas, {valid} valid, {failed} differ")
        failures += failed
    for name, passed in stream_checks():
        print(f"{'ok  ' if passed else 'FAIL'} {name}")
        failures += 0 if passed else 1
    print(f"selftest: {'pass' if failures == 0 else f'{failures} failures'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
