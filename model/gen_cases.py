import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import dpe
from model.scene import Noise, edged, known_disparities, periodic, region_map, stereo_pair, texture, word_spikes

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRATCH = ROOT / "build" / "model"


# STREAMS

def frame_beats(image):
    tuser = np.zeros(image.shape, dtype=np.int64)
    tuser[0, 0] = 1
    tlast = np.zeros(image.shape, dtype=np.int64)
    tlast[:, -1] = 1
    return dpe.encode_input(tuser, tlast, image).ravel()


def junk_beats(noise, count):
    """Pixels before a start of frame, ending on a TLAST like the tail of a cut line."""
    tlast = np.zeros(count, dtype=np.int64)
    tlast[-1] = 1
    return dpe.encode_input(np.zeros(count, dtype=np.int64), tlast, noise.uniform(0, 1023, (count,)))


@dataclass
class Frame:
    config: dpe.FrameConfig
    mono: np.ndarray
    color: np.ndarray
    disparity: np.ndarray = None     # scene disparity per mono pixel, None where it is not meaningful


@dataclass
class Segment:
    frames: list = field(default_factory=list)
    mono: list = field(default_factory=list)
    color: list = field(default_factory=list)

    def add(self, frame, mono_beats=None, color_beats=None):
        """Append one frame, cut after mono_beats or color_beats beats of that camera when given."""
        self.frames.append(frame)
        self.mono.append(frame_beats(frame.mono)[:mono_beats])
        self.color.append(frame_beats(frame.color)[:color_beats])

    def junk(self, mono, color):
        self.mono.append(mono)
        self.color.append(color)

    def streams(self):
        return np.concatenate(self.mono), np.concatenate(self.color)

    def configs(self):
        return [frame.config for frame in self.frames]


@dataclass
class Case:
    name: str
    segments: list
    status: list                     # expected STATUS per segment
    valid: tuple = (0.0, 1.0)        # allowed fraction of valid output blocks
    checks: list = field(default_factory=list)


# SCENES

def disparity_map(width, band_regions):
    return np.concatenate([region_map(8, width, regions) for regions in band_regions])


def scene(noise, width, band_regions, detail=40, quiet=(), scale=1024, bias=0, jitter=3):
    """Textured world with (first, last, amplitude) stretches of near-flat world columns."""
    disparity = disparity_map(width, band_regions)
    lines = disparity.shape[0]
    world = texture(noise, lines, width + dpe.MARGIN, detail)
    for first, last, amplitude in quiet:
        world[:, first:last] = 500 + noise.uniform(-amplitude, amplitude, (lines, last - first))
    other = texture(noise, lines, width, detail)
    color, mono = stereo_pair(noise, world, disparity, other=other, scale=scale, bias=bias, jitter=jitter)
    return color, mono, disparity


# CASES

def workload(noise):
    config = dpe.FrameConfig(width=640, threshold=16, gain=1100, offset=-20)
    regions = [
        [(0, 20), (150, 95), (300, 0), (380, 64), (500, 80)],
        [(0, 24), (160, 90), (310, 5), (390, 70), (520, 88)],
        [(0, 30), (120, -1), (200, 85), (340, 12), (460, 60)],
        [(0, 8), (140, 95), (280, 50), (420, -1), (480, 75)],
    ]
    color, mono, disparity = scene(noise, 640, regions, quiet=[(600, 680, 2)], scale=953, bias=19, jitter=4)
    segment = Segment()
    segment.add(Frame(config, mono, color, disparity))
    return Case("workload", [segment], status=[0], valid=(0.35, 0.85))


def reset_core(noise):
    segments = []
    for config, regions in (
        (dpe.FrameConfig(width=256, threshold=16, gain=1024, offset=0), [[(0, 10), (100, 60)], [(0, 24), (100, 88)], [(0, 28), (60, -1), (100, 90)]]),
        (dpe.FrameConfig(width=256, threshold=24, gain=1060, offset=8), [[(0, 60), (120, 5)], [(0, 64), (130, 0)], [(0, 70), (110, 95)]]),
    ):
        color, mono, disparity = scene(noise, 256, regions, quiet=[(232, 256, 2)])
        segment = Segment()
        if segments:
            segment.junk(junk_beats(noise, 37), junk_beats(noise, 5))
        segment.add(Frame(config, mono, color, disparity))
        segments.append(segment)
    return Case("reset_core", segments, status=[0, 0], valid=(0.3, 0.9))


def reset_reg(noise):
    segment = Segment()
    for config, regions in (
        (dpe.FrameConfig(width=256, threshold=20, gain=980, offset=15), [[(0, 33), (100, 77)], [(0, 35), (110, 80)]]),
        (dpe.FrameConfig(width=256, threshold=12, gain=1075, offset=-9), [[(0, 12), (70, -1), (130, 45)], [(0, 14), (140, 40)]]),
    ):
        color, mono, disparity = scene(noise, 256, regions, quiet=[(220, 260, 3)])
        segment.add(Frame(config, mono, color, disparity))
    return Case("reset_reg", [segment], status=[0], valid=(0.3, 0.9))


def backpressure(noise):
    config = dpe.FrameConfig(width=256, threshold=16, gain=1024, offset=0)
    color, mono, disparity = scene(noise, 256, [[(0, 24)], [(0, 24), (150, -1), (190, 24)], [(0, 24)]], quiet=[(200, 230, 2)])
    segment = Segment()
    segment.add(Frame(config, mono, color, disparity))
    return Case("backpressure", [segment], status=[0], valid=(0.5, 0.95))


def skew(noise):
    config = dpe.FrameConfig(width=320, threshold=16, gain=1024, offset=0)
    regions = [
        [(0, 10), (100, 90), (200, 35)],
        [(0, 12), (110, 85), (210, -1), (250, 40)],
        [(0, 15), (90, 95), (220, 30)],
        [(0, 18), (120, 80), (230, 0)],
    ]
    color, mono, disparity = scene(noise, 320, regions, quiet=[(330, 370, 2)])
    segment = Segment()
    segment.add(Frame(config, mono, color, disparity))
    return Case("skew", [segment], status=[0], valid=(0.3, 0.9))


def regs_midframe(noise):
    segment = Segment()
    for config, scale, bias in (
        (dpe.FrameConfig(width=256, threshold=16, gain=1024, offset=0), 1024, 0),
        (dpe.FrameConfig(width=256, threshold=40, gain=1200, offset=-35), 903, 29),
    ):
        color, mono, disparity = scene(noise, 256, [[(0, 50), (120, 20)], [(0, 52), (110, -1), (150, 25)]], quiet=[(180, 210, 3)], scale=scale, bias=bias)
        segment.add(Frame(config, mono, color, disparity))
    return Case("regs_midframe", [segment], status=[0], valid=(0.3, 0.95))


def width_change(noise):
    segment = Segment()
    wide = dpe.FrameConfig(width=640, threshold=16, gain=1100, offset=-20)
    color, mono, disparity = scene(noise, 640, [[(0, 40), (200, 90), (400, -1), (450, 15)], [(0, 44), (210, 85), (430, 10)]], quiet=[(560, 600, 2)], scale=953, bias=19)
    segment.add(Frame(wide, mono, color, disparity))
    narrow = dpe.FrameConfig(width=136, threshold=20, gain=1100, offset=-20)
    color, mono, disparity = scene(noise, 136, [[(0, 60)], [(0, 3)], [(0, 94)]], scale=953, bias=19)
    segment.add(Frame(narrow, mono, color, disparity))
    return Case("width_change", [segment], status=[0], valid=(0.3, 0.95))


def line_errors(noise):
    config = dpe.FrameConfig(width=200, threshold=16, gain=1024, offset=0)
    color, mono, disparity = scene(noise, 200, [[(0, 22), (110, 70)], [(0, 25), (60, -1), (100, 60)]])
    width = config.width
    tlast = 1 << 10
    mono_beats = frame_beats(mono)
    color_beats = frame_beats(color)

    # early TLAST on mono line 2, missing on color line 6, extra on color line 11
    mono_beats[2 * width + width - 7] |= tlast
    mono_beats[2 * width + width - 1] &= ~tlast
    color_beats[6 * width + width - 1] &= ~tlast
    color_beats[11 * width + 63] |= tlast

    segment = Segment(frames=[Frame(config, mono, color, disparity)], mono=[mono_beats], color=[color_beats])
    return Case("line_errors", [segment], status=[dpe.MONO_LINE_ERR | dpe.COLOR_LINE_ERR], valid=(0.3, 0.95))


def sof_midband(noise):
    width = 136
    band = 8 * width
    segment = Segment()

    def frame(index, d):
        config = dpe.FrameConfig(width=width, threshold=16 + index, gain=1024 + 16 * index, offset=4 * index)
        color, mono, disparity = scene(noise, width, [[(0, d)], [(0, d + 7)], [(0, -1)]])
        return Frame(config, mono, color, disparity)

    # restart in band 1, then a full frame
    segment.add(frame(0, 20), mono_beats=band + 5 * width + 17, color_beats=band + 3 * width)
    segment.add(frame(1, 40))

    # mono drops band 1, which color completes
    segment.add(frame(2, 60), mono_beats=band + 4 * width, color_beats=2 * band + 2 * width + 9)

    # back-to-back frames of three bands
    segment.add(frame(3, 80))
    segment.add(frame(4, 88))
    status = dpe.MONO_SOF_DROP | dpe.COLOR_SOF_DROP | dpe.UNPAIRED
    return Case("sof_midband", [segment], status=[status], valid=(0.4, 0.9))


def arith(noise):
    segment = Segment()
    checks = []

    # d = 40 at W = 136, word-edge spikes and distinct edge pixels
    config = dpe.FrameConfig(width=136, threshold=16, gain=1024, offset=0)
    disparity = region_map(8, 136, [(0, 40)])
    world = edged(word_spikes(texture(noise, 8, 136 + 128, 30)), 136, 40, 40, (1015, 0, 3, 1020))
    color, mono = stereo_pair(noise, world, disparity)
    segment.add(Frame(config, mono, color, disparity))
    checks.append(("W=136 d=40 block 16 valid at 40", lambda bands: left_valid(bands[0], 40, 1)))

    # largest disparity at W = 136
    largest = dpe.DEFAULT_RANGE - 1
    disparity = region_map(8, 136, [(0, largest)])
    world = edged(texture(noise, 8, 136 + 128, 40), 136, largest, largest, (2, 1022, 1023, 1))
    color, mono = stereo_pair(noise, world, disparity)
    segment.add(Frame(config, mono, color, disparity))
    checks.append((f"W=136 d={largest} block 16 valid at {largest}", lambda bands: left_valid(bands[1], largest, 1)))

    # d = 90 at W = 640 with word-edge spikes, gain and offset
    config = dpe.FrameConfig(width=640, threshold=16, gain=1100, offset=-20)
    disparity = region_map(8, 640, [(0, 90), (400, 30)])
    world = edged(word_spikes(texture(noise, 8, 640 + 128, 30)), 640, 90, 30, (1023, 5, 0, 1023))
    color, mono = stereo_pair(noise, world, disparity, scale=953, bias=19)
    segment.add(Frame(config, mono, color, disparity))
    checks.append(("W=640 d=90 blocks 16 to 19 valid at 90", lambda bands: left_valid(bands[2], 90, 4)))

    # largest disparity at W = 640, clipped at both ends
    config = dpe.FrameConfig(width=640, threshold=16, gain=4095, offset=-512)
    disparity = region_map(8, 640, [(0, largest)])
    world = edged(texture(noise, 8, 640 + 128, 60, low=0, high=1023), 640, largest, largest, (9, 1001, 1000, 7))
    color, mono = stereo_pair(noise, world, disparity)
    segment.add(Frame(config, mono, color, disparity))
    checks.append((f"W=640 d={largest} blocks 16 to 19 valid at {largest}", lambda bands: left_valid(bands[3], largest, 4)))
    checks.append(("transfer clipped at 0 and at 1023", lambda bands: clipped_both(bands[3], segment.frames[3])))

    # ties, flat blocks and right-edge exclusion at W = 640
    config = dpe.FrameConfig(width=640, threshold=16, gain=1024, offset=0)
    columns = np.arange(640 + 128)
    world = periodic(noise, 8, 640 + 128, 16)
    world = np.where((columns >= 260) & (columns < 330), 512, world)
    world = np.where(columns >= 420, texture(noise, 8, 640 + 128, 50), world)
    disparity = region_map(8, 640, [(0, 21), (260, 0), (330, -1), (400, 0)])
    other = np.where(np.arange(640) < 370, 700, texture(noise, 8, 640, 40))
    color, mono = stereo_pair(noise, world, disparity, other=other)
    mono[:, 480:] = 300
    color[:, 360:400] = 650
    segment.add(Frame(config, mono, color, None))
    checks.append(("periodic texture ties at 5", lambda bands: bands[4].match.dcm[20] == 5 and bands[4].match.valid[20]))
    checks.append(("flat blocks valid and invalid", lambda bands: flat_mix(bands[4])))
    checks.append(("block 79 valid at 0 through exclusion", lambda bands: bands[4].match.valid[79] and bands[4].match.dmc[79] == 0))
    return Case("arith", [segment], status=[0], valid=(0.3, 0.95), checks=checks)


def left_valid(band, disparity, count):
    blocks = slice(16, 16 + count)
    return bool(np.all(band.match.valid[blocks]) and np.all(band.match.dcm[blocks] == disparity))


def clipped_both(band, frame):
    luma, flag = dpe.transfer(frame.mono, frame.color, band.match, band.config)
    moved = luma[flag == 0]
    return bool(np.any(moved == 0) and np.any(moved == 1023))


def flat_mix(band):
    flat = band.match.texture[16:] == 0
    return bool(np.any(flat & band.match.valid[16:]) and np.any(flat & ~band.match.valid[16:]))


CASE_BUILDERS = [
    (workload, 1001),
    (reset_core, 1002),
    (reset_reg, 1003),
    (backpressure, 1004),
    (skew, 1005),
    (regs_midframe, 1006),
    (width_change, 1007),
    (line_errors, 1008),
    (sof_midband, 1009),
    (arith, 1010),
]


# FILES

def write_hex(path, entries, digits, count=None):
    count = len(entries) if count is None else count
    lines = [f"{count:08x}"] + [f"{int(value):0{digits}x}" for value in entries]
    path.write_text("\n".join(lines) + "\n")


def write_case(directory, case, results):
    directory.mkdir(parents=True, exist_ok=True)
    for index, (segment, result) in enumerate(zip(case.segments, results)):
        mono, color = segment.streams()
        write_hex(directory / f"s{index}_mono.hex", mono, 3)
        write_hex(directory / f"s{index}_color.hex", color, 3)
        configs = segment.configs()
        words = [value for c in configs for value in (c.width, c.threshold, c.gain, c.offset & 0x3FF)]
        write_hex(directory / f"s{index}_frames.hex", words, 3, count=len(configs))
        write_hex(directory / f"s{index}_expect.hex", result.output, 4)
        write_hex(directory / f"s{index}_status.hex", [result.status], 2)


# CHECKS AND SUMMARY

def summarise(case, results):
    problems = []
    parts = []
    blocks = 0
    valid = 0
    at_scene = 0
    with_scene = 0
    for index, (segment, result) in enumerate(zip(case.segments, results)):
        mono, color = segment.streams()
        if result.status != case.status[index]:
            problems.append(f"s{index} status 0x{result.status:02x}, intended 0x{case.status[index]:02x}")
        if result.pending:
            problems.append(f"s{index} ends with bands still waiting for a camera: {result.pending}")
        for number, frame in enumerate(segment.frames):
            if frame.disparity is not None and frame.disparity.max() >= dpe.DEFAULT_RANGE:
                problems.append(f"s{index} frame {number} has scene disparity {frame.disparity.max()}, out of reach at D={dpe.DEFAULT_RANGE}")
        segment_blocks = 0
        segment_valid = 0
        for band in result.bands:
            frame = segment.frames[band.tag[0]]
            output = band.match.valid[16:]
            segment_blocks += output.size
            segment_valid += int(output.sum())
            if frame.disparity is None:
                continue
            lines = frame.disparity[8 * band.tag[1]:8 * band.tag[1] + 8]
            for block in np.flatnonzero(band.match.valid):
                expected = known_disparities(lines, int(block))
                if expected:
                    with_scene += 1
                    at_scene += int(min(abs(int(band.match.dcm[block]) - d) for d in expected) <= 1)
        blocks += segment_blocks
        valid += segment_valid
        parts.append(f"s{index} {len(mono)}/{len(color)}/{len(result.output)} beats, {len(result.bands)} bands, "
                     f"{segment_valid}/{segment_blocks} blocks valid, status 0x{result.status:02x}")
    fraction = valid / blocks if blocks else 0.0
    low, high = case.valid
    if not low <= fraction <= high:
        problems.append(f"valid fraction {fraction:.2f} outside {low:.2f}..{high:.2f}")
    bands = [band for result in results for band in result.bands]
    for name, check in case.checks:
        if not check(bands):
            problems.append(f"check failed: {name}")
    scene_note = f", {at_scene}/{with_scene} within 1 of the scene disparity" if with_scene else ""
    print(f"{case.name:14s} {'; '.join(parts)}; {fraction:.0%} valid{scene_note}")
    for problem in problems:
        print(f"{'':14s} ERROR {problem}")
    return problems


def build(directory):
    failures = 0
    for builder, seed in CASE_BUILDERS:
        case = builder(Noise(seed))
        segments = [(dpe.decode_input(s.streams()[0]), dpe.decode_input(s.streams()[1]), s.configs()) for s in case.segments]
        results = dpe.run(segments)
        failures += len(summarise(case, results))
        write_case(directory / case.name, case, results)
    return failures


def clear(directory):
    for stale in directory.glob("*/s*_*.hex"):
        stale.unlink()
    for folder in directory.iterdir():
        if folder.is_dir() and not any(folder.iterdir()):
            folder.rmdir()


def compare(generated, committed):
    def listing(root):
        return sorted(path.relative_to(root) for path in root.glob("*/*.hex"))

    differences = sorted(set(listing(generated)) ^ set(listing(committed)))
    for path in listing(generated):
        if (committed / path).exists() and (committed / path).read_bytes() != (generated / path).read_bytes():
            differences.append(path)
    for path in differences:
        print(f"differs from the generator: {path}")
    return len(differences)


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES, help="case folder to write")
    parser.add_argument("--check", action="store_true", help="regenerate into build/model and compare with the case folder")
    args = parser.parse_args()

    target = SCRATCH / "cases" if args.check else args.out
    target.mkdir(parents=True, exist_ok=True)
    clear(target)
    failures = build(target)
    if args.check:
        failures += compare(target, args.out)
    if failures:
        print(f"gen_cases: {failures} problems")
        return 1
    verdict = f"match {args.out}" if args.check else f"written to {target}"
    print(f"gen_cases: {len(CASE_BUILDERS)} cases {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
