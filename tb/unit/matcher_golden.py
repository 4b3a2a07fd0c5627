#!/usr/bin/env python3
"""Bank images and expected block results for the matcher unit bench."""

import argparse
import os

import numpy as np

MAX_BANDS = 8
MAX_BLOCKS = 80
BANK_WORDS = 256


def edge(line, column):
    return line[min(max(column, 0), len(line) - 1)]


def gradients(band):
    padded = np.pad(band, ((0, 0), (1, 1)), mode="edge")
    quarter = (padded[:, 2:] - padded[:, :-2]) >> 2
    return np.clip(quarter, -128, 127)


def pack_word(line, word):
    value = 0
    for i in range(10):
        value |= int(edge(line, 10 * word + i)) << (10 * i)
    value |= int(edge(line, 10 * word - 1)) << 100
    value |= int(edge(line, 10 * word + 10)) << 110
    return value


def bank_images(band, rng):
    """Even and odd bank contents, address {line[2:1], word}."""
    width = band.shape[1]
    words = (width + 9) // 10
    banks = [[0] * BANK_WORDS for _ in range(2)]
    for line in range(8):
        for word in range(64):
            if word < words:
                value = pack_word(band[line], word)
            else:
                # beyond the line: junk, so a stray read shows up
                value = int(rng.integers(0, 1 << 60)) | (int(rng.integers(0, 1 << 60)) << 60)
            banks[line % 2][(line >> 1) * 64 + word] = value
    return banks


def scene(width, disparity_range, sparse, rng):
    """Mono and color bands whose match follows a blockwise disparity.

    A sparse scene is flat with a few edges and no noise, so many
    candidates tie and the lower disparity must win.
    """
    columns = width + disparity_range + 16
    if sparse:
        base = np.full((8, columns), int(rng.integers(0, 1024)))
        for _ in range(columns // 60):
            start = int(rng.integers(0, columns - 4))
            base[:, start:] = int(rng.integers(0, 1024))
    else:
        base = np.cumsum(rng.integers(-40, 41, size=(8, columns)), axis=1)
        base = base + rng.integers(-60, 61, size=(8, columns))
        base = np.clip(base - base.min() + 100, 0, 1023)

    # flat stretches give zero texture and tied costs
    for _ in range(3):
        start = int(rng.integers(0, columns - 40))
        base[:, start:start + int(rng.integers(8, 40))] = int(rng.integers(0, 1024))
    # hard steps saturate the gradient
    for _ in range(4):
        start = int(rng.integers(0, columns - 8))
        base[:, start:start + 4] = 0
        base[:, start + 4:start + 8] = 1023

    mono = base[:, :width].copy()
    truth = np.zeros(width, dtype=np.int64)
    for region in range(0, width, 8):
        truth[region:region + 8] = int(rng.integers(0, disparity_range))
    color = np.zeros((8, width), dtype=np.int64)
    for c in range(width):
        color[:, c] = base[:, max(c - truth[c], 0)]
    noise = 0 if sparse else rng.integers(-3, 4, size=(8, width))
    color = np.clip(color + noise, 0, 1023)
    return mono.astype(np.int64), color.astype(np.int64)


def shifted_scene(width, shift, rng):
    """Textured mono, and color that shows the same scene shifted right by
    the given columns, with fresh texture where the shift leaves no mono."""
    base = np.cumsum(rng.integers(-40, 41, size=(8, width + shift)), axis=1)
    base = np.clip(base - base.min() + 100, 0, 1023)
    mono = base[:, shift:shift + width].copy()
    color = np.clip(base[:, :width] + rng.integers(-3, 4, size=(8, width)), 0, 1023)
    return mono.astype(np.int64), color.astype(np.int64)


def results(mono, color, disparity_range):
    """dcm, best cost and texture of color blocks, dmc of mono blocks."""
    width = mono.shape[1]
    blocks = width // 8
    gm = gradients(mono)
    gc = gradients(color)
    rows = []
    for b in range(blocks):
        dcm = cost = texture = 0
        if b >= 16:
            target = gc[:, 8 * b:8 * b + 8]
            costs = [int(np.abs(target - gm[:, 8 * b - d:8 * b - d + 8]).sum())
                     for d in range(disparity_range)]
            dcm = int(np.argmin(costs))
            cost = costs[dcm]
            texture = int(np.abs(target).sum())
        target = gm[:, 8 * b:8 * b + 8]
        costs = []
        for d in range(disparity_range):
            if 8 * b + 7 + d > width - 1:
                break
            costs.append(int(np.abs(target - gc[:, 8 * b + d:8 * b + d + 8]).sum()))
        dmc = int(np.argmin(costs))
        rows.append((dcm, cost, texture, dmc))
    return rows


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--range", type=int, default=128)
    parser.add_argument("--widths", default="640")
    parser.add_argument("--gaps", default="")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shift", type=int, help="every band is the shifted scene at this disparity")
    args = parser.parse_args()

    widths = [int(w) for w in args.widths.split(",")]
    gaps = [int(g) for g in args.gaps.split(",")] if args.gaps else [0] * len(widths)
    assert len(widths) <= MAX_BANDS and len(gaps) == len(widths)
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    banks = {name: [] for name in ("mono_even", "mono_odd", "color_even", "color_odd")}
    expected = []
    for band, width in enumerate(widths):
        assert width % 8 == 0 and 136 <= width <= 640
        if args.shift is None:
            mono, color = scene(width, args.range, band % 2 == 1, rng)
        else:
            mono, color = shifted_scene(width, args.shift, rng)
        for camera, band in (("mono", mono), ("color", color)):
            even, odd = bank_images(band, rng)
            banks[camera + "_even"] += even
            banks[camera + "_odd"] += odd
        rows = results(mono, color, args.range)
        rows += [(0, 0, 0, 0)] * (MAX_BLOCKS - len(rows))
        for dcm, cost, texture, dmc in rows:
            expected.append((dcm << 35) | (cost << 21) | (texture << 7) | dmc)

    for name, words in banks.items():
        write_hex(os.path.join(args.out, name + ".hex"), words, 30)
    write_hex(os.path.join(args.out, "expected.hex"), expected, 11)
    write_hex(os.path.join(args.out, "bands.hex"),
              [len(widths)] + [(gap << 16) | width for width, gap in zip(widths, gaps)], 8)


if __name__ == "__main__":
    main()
