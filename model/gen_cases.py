import argparse
import itertools
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import dpe
from model.scene import (Noise, edged, gradient_steps, known_disparities, periodic, quarters, region_map, stereo_pair,
                         texture, word_spikes)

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
    hold: tuple = None               # output beats before TREADY falls, starts of frame of each camera before it rises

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
    same_at: tuple = ()              # other disparity ranges that must give the same output and status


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


# SENSITIVE SCENES
# Each target is a color block b matched exactly at disparity d, whose mono
# block m = floor((8b - d) / 8) is checked against it. A copied window gives
# each direction a runner-up at least two disparities away: above d it ties,
# below d it costs one count more. A change of one count in either direction's
# cost then moves the result and the cross-check fails.

SATURATING = list(range(120, 128)) + list(range(-128, -120)) + [200, -200]
LIFT = 32                            # added to a copied mono window so that its luma differs
FLOOR, CEILING = 40, 983             # pixel range of the scenes, leaving room for LIFT and one-count moves
LANES_AT_DEFAULT = dpe.DEFAULT_RANGE // 8


@dataclass
class Target:
    disparity: int
    block: int
    mc_partner: int = 0              # signed offset of the mono-to-color runner-up, 0 for none
    cm_partner: int = 0              # the same for color to mono
    edge: int = 0                    # 1: 16 x cost equals texture x THRESHOLD, 2: exceeds it by 8

    @property
    def mono_block(self):
        return (8 * self.block - self.disparity) // 8

    def color_windows(self):
        """Pixel spans, first to last, that the color side of both matches reads."""
        mc = 8 * self.mono_block + self.disparity
        return [(8 * self.block - 1, 8 * self.block + 8), (mc - 1, mc + 8)]

    def mono_windows(self):
        cm = 8 * self.block - self.disparity
        return [(8 * self.mono_block - 1, 8 * self.mono_block + 8), (cm - 1, cm + 8)]

    def mc_copy(self, offset):
        first, last = self.color_windows()[1]
        return first + offset, last + offset

    def cm_copy(self, offset):
        first, last = self.mono_windows()[1]
        return first - offset, last - offset


def overlaps(span, spans):
    return any(span[0] <= last and first <= span[1] for first, last in spans)


def place_partners(targets, width, prefer_below, lanes):
    """Pick each runner-up offset so that no copy lands on a window that another target reads.

    Offsets whose runner-up lane is not yet in lanes (one set for each direction) are tried first, so
    that the runner-ups spread over the lanes. A prefer_below of None tries offsets below first on every
    other target that gets a runner-up, and targets over the threshold get none.
    """
    color_used = [span for t in targets for span in t.color_windows()]
    mono_used = [span for t in targets for span in t.mono_windows()]
    above = list(range(18, 31))
    below = [-offset for offset in range(10, 23)]
    for index, t in enumerate(targets):
        if t.edge == 2:
            continue
        below_first = prefer_below if prefer_below is not None else index % 4 == 2
        order = below + above if below_first else above + below
        for direction, used, spans in (("mc", color_used, t.mc_copy), ("cm", mono_used, t.cm_copy)):
            seen = lanes[direction]
            for offset in sorted(order, key=lambda k: (t.disparity + k) % LANES_AT_DEFAULT in seen):
                d = t.disparity + offset
                span = spans(offset)
                reach = 8 * t.mono_block + 7 + d <= width - 1 if direction == "mc" else True
                if 0 <= d < dpe.DEFAULT_RANGE and reach and span[0] >= 0 and span[1] <= width - 1 \
                        and not overlaps(span, used):
                    setattr(t, f"{direction}_partner", offset)
                    used.append(span)
                    seen.add(d % LANES_AT_DEFAULT)
                    break


def away(value, against):
    """Step that moves a gradient one count further from the other camera's gradient."""
    if value != against:
        return 1 if value > against else -1
    return -1 if value > 0 else 1


def move_end(image, line, span, end, steps):
    """Move the gradient just inside one end of a pixel span by steps counts, through the end pixel alone."""
    pixel = span[1] if end else span[0]
    image[line, pixel] += 4 * steps if end else -4 * steps


def end_room(image, line, span, end, direction):
    """Counts the end gradient can move in the direction without saturating or leaving the pixel range."""
    column = span[1] - 1 if end else span[0] + 1
    value = int(quarters(image[line:line + 1])[0, column])
    pixel = int(image[line, span[1] if end else span[0]])
    if not -128 <= value <= 127:
        return 0
    limit = 127 - value if direction > 0 else value + 128
    pixel_room = (CEILING - pixel if direction * (1 if end else -1) > 0 else pixel - FLOOR) // 4
    return max(0, min(limit, pixel_room))


def raise_cost(image, span, against, amount, noise):
    """Raise the cost of the window inside span by amount, through the end pixels of its lines."""
    order = [(line, end) for line in noise.generator.sample(range(8), 8) for end in (1, 0)]
    for line, end in order:
        if amount == 0:
            break
        column = span[1] - 1 if end else span[0] + 1
        value = int(np.clip(quarters(image[line:line + 1])[0, column], -128, 127))
        direction = away(value, against(line, column))
        steps = min(amount, end_room(image, line, span, end, direction))
        move_end(image, line, span, end, direction * steps)
        amount -= steps
    if amount:
        raise ValueError(f"cost of span {span} cannot be raised by {amount} more")


def sensitive_scene(noise, width, targets, lanes, steps=False, shaped=None, prefer_below=True):
    """Color and mono of one band that holds the targets, with their runner-up copies."""
    regions = [(max(0, 8 * t.block - t.disparity - 8) if i else 0, t.disparity) for i, t in enumerate(targets)]
    if any(later[0] <= earlier[0] for earlier, later in zip(regions, regions[1:])):
        raise ValueError("target regions are not in column order")
    world = stepped_world(noise, width, regions) if steps else np.clip(texture(noise, 8, width + dpe.MARGIN, 60), FLOOR, CEILING)
    color, mono = stereo_pair(noise, world, region_map(8, width, regions))
    if shaped is not None:
        shaped(noise, color, mono, targets)
    place_partners(targets, width, prefer_below, lanes)
    gc = np.clip(quarters(color), -128, 127)
    gm = np.clip(quarters(mono), -128, 127)
    for t in targets:
        if t.mc_partner:
            first, last = t.color_windows()[1]
            span = t.mc_copy(t.mc_partner)
            color[:, span[0]:span[1] + 1] = color[:, first:last + 1]
            if t.mc_partner < 0:
                base = 8 * t.mono_block - span[0] - 1
                raise_cost(color, span, lambda line, column: int(gm[line, column + base]), 1, noise)
        if t.cm_partner:
            first, last = t.mono_windows()[1]
            span = t.cm_copy(t.cm_partner)
            window = mono[:, first:last + 1]
            lift = LIFT if window.max() + LIFT + 4 <= 1023 else -LIFT
            if window.min() + lift - 4 < 0:
                raise ValueError(f"mono window of block {t.block} spans too wide a range to be lifted")
            mono[:, span[0]:span[1] + 1] = window + lift
            if t.cm_partner < 0:
                base = 8 * t.block - span[0] - 1
                raise_cost(mono, span, lambda line, column: int(gc[line, column + base]), 1, noise)
    return color, mono


def chains_fit(values):
    """Whether both pixel chains of these gradients fit the pixel range, whatever the rounding."""
    return all(np.ptp(np.concatenate([[0], np.cumsum(4 * values[chain::2])])) + 12 <= CEILING - FLOOR for chain in (0, 1))


def set_gradients(image, line, span, values, noise):
    """Rewrite the pixels of span on one line so that the columns inside it take the given gradients."""
    first, last = span
    for chain in (0, 1):
        steps = [4 * int(v) + int(noise.uniform(0, 3, (1,))[0]) for v in values[chain::2]]
        rises = np.concatenate([[0], np.cumsum(steps)])
        low = FLOOR - int(rises.min())
        high = CEILING - int(rises.max())
        if low > high:
            raise ValueError(f"gradients {values} do not fit the pixel range")
        start = int(np.clip(image[line, first + chain], low, high))
        image[line, first + chain:last + 1:2] = start + rises


def error_pattern(noise, gradients, total, loud, roaring=(), banded=False):
    """Error sizes of one block window, summing to total, with one loud pair on every line.

    Every column of a roaring line gets a large error, so that the line's sum reaches the high bits, and
    with banded the sizes come from four bands, so that pair sums set and clear bits 7 and 8 in turn.
    """
    limit = np.minimum(np.abs(gradients) + 120, 230)
    size = np.zeros((8, 8), dtype=np.int64)
    for line in range(8):
        if line in roaring:
            size[line] = np.minimum(limit[line], roar(noise, 8, banded))
            continue
        pair = 2 * ((line + int(noise.uniform(0, 3, (1,))[0])) % 4)
        for column in (pair, pair + 1):
            size[line, column] = min(int(limit[line, column]), int(noise.uniform(loud[0], loud[1], (1,))[0]))
    quiet = [line for line in range(8) if line not in roaring]
    budget = total - int(size[list(roaring)].sum()) if roaring else total
    if budget < 0:
        raise ValueError(f"roaring lines alone cost more than {total}")
    if size[quiet].sum() > budget:
        size[quiet] = size[quiet] * budget // size[quiet].sum()
    while size.sum() < total:
        line, column = int(noise.generator.choice(quiet)), int(noise.uniform(0, 7, (1,))[0])
        if size[line, column] < limit[line, column]:
            size[line, column] += 1
    return size


def roar(noise, count, banded):
    if not banded:
        return noise.uniform(120, 200, (count,))
    bands = ((64, 72), (90, 100), (125, 135), (180, 195))
    return np.array([int(noise.uniform(*bands[int(noise.uniform(0, 3, (1,))[0])], (1,))[0]) for _ in range(count)])


def signed(base, sizes):
    """Gradients base +- sizes, with the signs that keep each pixel chain of the line in the narrowest range."""
    values = base.copy()
    for chain in (0, 1):
        columns = list(range(chain, len(base), 2))
        choices = []
        for column in columns:
            options = {int(base[column] + sign * sizes[column]) for sign in (1, -1)}
            options = [value for value in sorted(options) if -128 <= value <= 127]
            choices.append(options or [int(base[column] - np.sign(base[column]) * sizes[column])])
        best = min(itertools.product(*choices), key=lambda picked: np.ptp(np.concatenate([[0], np.cumsum(picked)])))
        values[columns] = best
    return values


def zigzag(noise, low, high):
    """Eight large gradients whose signs change once or twice along each pixel chain."""
    patterns = ((1, -1, 1, -1), (-1, 1, -1, 1), (1, -1, -1, 1), (-1, 1, 1, -1))
    values = np.zeros(8, dtype=np.int64)
    for chain in (0, 1):
        signs = patterns[int(noise.uniform(0, 3, (1,))[0])]
        values[chain::2] = np.array(signs) * noise.uniform(low, high, (4,))
    return values


def color_to_mono_costs(color, mono, block):
    gc = np.clip(quarters(color), -128, 127)[:, 8 * block:8 * block + 8]
    gm = np.clip(quarters(mono), -128, 127)
    return np.array([np.abs(gc - gm[:, max(0, 8 * block - d):8 * block - d + 8]).sum() for d in range(dpe.DEFAULT_RANGE)])


def threshold_edges(threshold, loud, loud_lines, banded):
    """Shaping for sensitive_scene: each target's mono windows rewritten so that its cost sits at the threshold.

    The block's color lines given in loud_lines get large gradients, so that differences reach the high bits of
    the lane sums. Mono columns of block m left of the color-to-mono window get errors of their own.
    """
    def shape(noise, color, mono, targets):
        for t in targets:
            b, d, m = t.block, t.disparity, t.mono_block
            block_span = (8 * b - 1, 8 * b + 8)
            lines = noise.generator.sample(range(8), loud_lines)
            for line in lines:
                set_gradients(color, line, block_span, zigzag(noise, 60, 110), noise)

            # texture brought to a value whose threshold product the cost can meet
            for _ in range(16):
                total = int(np.abs(np.clip(quarters(color), -128, 127)[:, 8 * b:8 * b + 8]).sum())
                if (total * threshold + (8 if t.edge == 2 else 0)) % 16 == 0:
                    break
                line = int(noise.uniform(0, 7, (1,))[0])
                value = int(quarters(color[line:line + 1])[0, 8 * b + 7])
                direction = 1 if value >= 0 else -1
                if end_room(color, line, block_span, 1, direction):
                    move_end(color, line, block_span, 1, direction)
            else:
                raise ValueError(f"texture of block {b} cannot be brought to the threshold")

            gradients = np.clip(quarters(color), -128, 127)
            window = gradients[:, 8 * b:8 * b + 8]
            left = 8 * b - d - 8 * m
            span = (8 * m - 1, 8 * b - d + 8)
            base = np.concatenate([gradients[:, 8 * m + d:8 * b], window], axis=1)
            original = mono[:, span[0]:span[1] + 1].copy()
            for _ in range(100):
                total_cost = (total * threshold + (8 if t.edge == 2 else 0)) // 16
                sizes = error_pattern(noise, window, total_cost, loud, lines[:1], banded)
                ahead_sizes = noise.uniform(0, 30, (8, left))
                for line in lines[:1]:
                    ahead_sizes[line] = np.minimum(np.abs(base[line, :left]) + 120, roar(noise, left, True))
                sizes = np.concatenate([ahead_sizes, sizes], axis=1)
                values = [signed(base[line], sizes[line]) for line in range(8)]
                if not all(chains_fit(line_values) for line_values in values):
                    continue
                for line in range(8):
                    set_gradients(mono, line, span, values[line], noise)
                costs = color_to_mono_costs(color, mono, b)
                if np.all(np.delete(costs, d) > costs[d] + 8):
                    break
                mono[:, span[0]:span[1] + 1] = original
            else:
                raise ValueError(f"no error pattern of block {b} fits the pixel range and keeps its match")
    return shape


def target_problems(frame, targets):
    """Every way in which the band misses the structure its targets were built for."""
    cost_cm, cost_mc, excluded, texture_sum = dpe.candidate_costs(frame.mono, frame.color)
    match = dpe.match_band(frame.mono, frame.color, frame.config.threshold)
    problems = []
    for t in targets:
        b, m, d = t.block, t.mono_block, t.disparity
        name = f"target b={b} d={d}"
        if match.dcm[b] != d or match.dmc[m] != d:
            problems.append(f"{name}: dcm {match.dcm[b]}, dmc {match.dmc[m]}")
            continue
        if bool(match.valid[b]) != (t.edge != 2):
            problems.append(f"{name}: valid {bool(match.valid[b])}")
        for costs, offset, label in ((cost_mc[:, m], t.mc_partner, "mc"), (cost_cm[:, b], t.cm_partner, "cm")):
            if not offset:
                continue
            if label == "mc":
                costs = np.where(excluded[:, m], dpe.EXCLUDED, costs)
            wanted = costs[d] + (1 if offset < 0 else 0)
            if costs[d + offset] != wanted or np.any(np.delete(costs, [d, d + offset]) <= wanted):
                problems.append(f"{name}: {label} runner-up at {d + offset} costs {costs[d + offset]}, best {costs[d]}")
        if t.edge:
            room = int(texture_sum[b]) * frame.config.threshold - 16 * int(match.cost[b])
            if room != (0 if t.edge == 1 else -8):
                problems.append(f"{name}: texture x threshold - 16 x cost is {room}")
    return problems


def step_kind(value):
    return value if -128 <= value <= 127 else int(np.sign(value)) * 200


def covering_steps(places, disparity):
    """Step values for the places, chosen so that each camera sees every value at every word offset and line parity.

    disparity gives the mono column of each world column x as x - disparity[x].
    """
    seen = set()
    values = []
    for index, (line, column) in enumerate(places):
        keys = lambda value: {("color", line % 2, column % 10, value), ("mono", line % 2, (column - disparity[column]) % 10, value)}
        rotated = SATURATING[index % len(SATURATING):] + SATURATING[:index % len(SATURATING)]
        value = max(rotated, key=lambda value: len(keys(value) - seen))
        seen |= keys(value)
        values.append(value)
    return values


def stepped_world(noise, width, regions):
    """Textured world with a saturating step on every third column, offset by one column on each line."""
    world = np.clip(texture(noise, 8, width + dpe.MARGIN, 60), FLOOR, CEILING)
    places = [(line, column) for line in range(8) for column in range(1 + line % 3, width + dpe.MARGIN - 2, 3)]
    values = covering_steps(places, region_map(1, width + dpe.MARGIN, regions)[0])
    return gradient_steps(noise, world, places, values, FLOOR, CEILING)


def missing_steps(frames):
    """Saturating step kinds that no valid block of these THRESHOLD 0 frames shows, per camera, line parity and offset."""
    seen = set()
    for frame in (frame for frame in frames if frame.config.threshold == 0):
        match = dpe.match_band(frame.mono, frame.color, frame.config.threshold)
        for camera, pixels in (("color", frame.color), ("mono", frame.mono)):
            values = quarters(pixels)
            for b in np.flatnonzero(match.valid):
                shift = 0 if camera == "color" else int(match.dcm[b])
                for line in range(8):
                    for column in range(8 * b - shift, 8 * b - shift + 8):
                        seen.add((camera, line % 2, column % 10, step_kind(int(values[line, column]))))
    wanted = {(camera, parity, offset, step_kind(value)) for camera in ("color", "mono") for parity in (0, 1)
              for offset in range(10) for value in SATURATING}
    return sorted(wanted - seen, key=str)


def lane_gaps(targets):
    """Roles that some lane never takes among the targets: winner per kind of target, runner-up per direction."""
    lanes = LANES_AT_DEFAULT
    roles = {f"wins with edge {edge}": {t.disparity % lanes for t in targets if t.edge == edge} for edge in (0, 1, 2)}
    for direction in ("mc", "cm"):
        roles[f"{direction} runner-up"] = {(t.disparity + getattr(t, f"{direction}_partner")) % lanes
                                           for t in targets if getattr(t, f"{direction}_partner")}
    return [(role, sorted(set(range(lanes)) - seen)) for role, seen in roles.items() if seen != set(range(lanes))]


def target_check(frame, targets):
    def check(bands):
        problems = target_problems(frame, targets)
        for problem in problems:
            print(f"{'':14s} {problem}")
        return not problems
    return check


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
    # one band per frame with new registers in each, so that a band held at the output meets the next one's values
    segment = Segment()
    for config, regions in (
        (dpe.FrameConfig(width=256, threshold=16, gain=1024, offset=0), [(0, 24)]),
        (dpe.FrameConfig(width=256, threshold=20, gain=1130, offset=-41), [(0, 24), (150, -1), (190, 24)]),
        (dpe.FrameConfig(width=256, threshold=12, gain=917, offset=37), [(0, 24)]),
    ):
        color, mono, disparity = scene(noise, 256, [regions], quiet=[(200, 230, 2)])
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


def frames_ahead(noise):
    def frame(width, threshold, gain, offset, disparity, bands=1):
        config = dpe.FrameConfig(width=width, threshold=threshold, gain=gain, offset=offset)
        color, mono, scene_disparity = scene(noise, width, [[(0, disparity + 3 * band)] for band in range(bands)])
        return Frame(config, mono, color, scene_disparity)

    drops = dpe.MONO_SOF_DROP | dpe.COLOR_SOF_DROP

    # one-pixel frames back to back on mono, new registers for every frame after the second
    burst = Segment()
    burst.add(frame(136, 16, 1024, 0, 30))
    short = frame(136, 20, 1100, -12, 10)
    burst.add(short, 1, 1)
    burst.add(short, 1, 2)
    burst.add(frame(136, 28, 900, 20, 45))
    burst.add(frame(144, 24, 1150, 8, 10), 2, 1)
    burst.add(frame(136, 12, 1240, -30, 60))
    burst.add(frame(144, 18, 990, 0, 10), 1, 1)

    # mono one frame ahead at W = 168, then two one-pixel frames at W = 136
    overwrite = Segment()
    overwrite.add(frame(136, 16, 1024, 0, 25))
    overwrite.add(frame(168, 35, 2528, 168, 50))
    narrow = frame(136, 9, 700, -60, 10)
    overwrite.add(narrow, 1, 1)
    overwrite.add(narrow, 1, 1)

    # the leading camera completes three bands of a frame that the other left without one
    def unpairable(lead):
        segment = Segment()
        frames = [frame(152, 16, 1024, 0, 35), frame(152, 22, 1080, -16, 40, bands=3),
                  frame(152, 14, 960, 24, 55), frame(152, 30, 1130, 6, 70)]
        cut = [(None, None), (None, 99), (None, 53), (None, None)]
        for each, (lead_beats, other_beats) in zip(frames, cut):
            if lead == "mono":
                segment.add(each, lead_beats, other_beats)
            else:
                segment.add(each, other_beats, lead_beats)
        return segment

    # color leaves a frame of three mono bands after one band and is then idle
    idle = Segment()
    idle.add(frame(136, 16, 1024, 0, 65, bands=3), None, 8 * 136 + 5)
    idle.add(frame(136, 20, 1060, 4, 10), 0, 3)

    # 15 and then 31 frames without a band between frames that are output
    quiet = Segment()
    config = dpe.FrameConfig(width=136, threshold=16, gain=1024, offset=0)
    for gap, disparity in ((15, 20), (31, 50), (0, 80)):
        color, mono, scene_disparity = scene(noise, 136, [[(0, disparity)]])
        quiet.add(Frame(config, mono, color, scene_disparity))
        for _ in range(gap):
            quiet.add(Frame(config, mono, color, None), 3, 3)

    segments = [burst, overwrite, unpairable("mono"), unpairable("color"), idle, quiet]

    # one-pixel frames for starts of frame that the bench offers a few cycles apart, then bands with their own registers
    close = Segment()
    close.add(frame(136, 16, 1024, 0, 30))
    tick = frame(136, 20, 1100, -12, 10)
    for _ in range(20):
        close.add(tick, 1, 1)
    for threshold, gain, offset, disparity in ((24, 1150, 8, 15), (12, 980, -20, 45), (30, 1210, 16, 70),
                                               (18, 1060, -4, 25), (8, 1300, 40, 55)):
        close.add(frame(136, threshold, gain, offset, disparity))

    segments.append(close)

    # mono completes a band of frame 1 that color leaves after five pixels, before color's next start of frame
    late = Segment()
    late.add(frame(136, 16, 1024, 0, 40))
    late.add(frame(136, 22, 1060, 4, 20), None, 5)
    late.add(frame(136, 12, 990, -8, 60))
    segments.append(late)

    status = [drops, drops, dpe.UNPAIRED | dpe.COLOR_SOF_DROP, dpe.UNPAIRED | dpe.MONO_SOF_DROP,
              dpe.UNPAIRED | dpe.COLOR_SOF_DROP, drops, drops, dpe.UNPAIRED | dpe.COLOR_SOF_DROP]
    return Case("frames_ahead", segments, status=status)


def held_output(noise):
    width = 136
    config = dpe.FrameConfig(width=width, threshold=16, gain=1024, offset=0)

    def frame(disparities, frame_config=config):
        color, mono, disparity = scene(noise, frame_config.width, [[(0, d)] for d in disparities])
        return Frame(frame_config, mono, color, disparity)

    def short_frames(segment, count):
        tick = frame([0])
        for _ in range(count):
            segment.add(tick, 1, 1)

    # Color completes band 2 of frame 0, which mono leaves out, and the output is held in line 3 of band 0.
    # Its fetch then stands at line 7, so the band's last word waits while both cameras pass count frames.
    segments = []
    for count in (7, 11, 15, 16):
        segment = Segment(hold=(3 * (width - dpe.MARGIN) + 3, count + 2))
        segment.add(frame([20, 35, 50]), 2 * 8 * width, None)
        short_frames(segment, count)
        segment.add(frame([60, 75, 90]))
        segments.append(segment)

    # both cameras complete band 1 of a narrow frame while the output of a wide band is still being fetched
    wide = dpe.FrameConfig(width=640, threshold=16, gain=1024, offset=0)
    segment = Segment(hold=(0, 0))
    segment.add(frame([30, 45], wide))
    segment.add(frame([25, 40]))
    short_frames(segment, 15)
    segment.add(frame([55, 70]))
    segments.append(segment)

    # mono band of frame 1 and color band of frame 3, both behind wide band 0
    # The output is held in line 7 of wide band 0 until both cameras take the start of frame 5, so both
    # last words wait for pair 0. Mono waits at that start in frame 4, so color's band is tagged with the
    # mono band 3 frames old and mono one frame ahead. Both are written in the same cycle, and the frame order
    # set at color's tag must discard mono. An age of 3 read as 1 would put them in one frame and pair them.
    segment = Segment(hold=(7 * (wide.width - dpe.MARGIN) + 200, 6))
    segment.add(frame([30, 45], wide))
    segment.add(frame([35]), None, 1)
    short_frames(segment, 1)
    segment.add(frame([50]), 1, None)
    short_frames(segment, 1)
    segment.add(frame([65]))
    segments.append(segment)

    drops = dpe.MONO_SOF_DROP | dpe.COLOR_SOF_DROP
    status = [drops | dpe.UNPAIRED] * 4 + [drops, drops | dpe.UNPAIRED]
    return Case("held_output", segments, status=status, same_at=(128,))


# Winning disparities of the targets. Every lane wins in the exact frames, and every lane sits
# on each side of the threshold with either kind of roaring line. The threshold frames come in
# pairs whose runner-ups are spread over the lanes together.
EXACT_TARGETS = [
    [3, 14, 25, 36, 47, 57, 68, 79, 90, 95, 84, 73],
    [8, 19, 30, 40, 51, 62, 73, 83, 94, 89, 78, 66],
    [10, 22, 33, 44, 53, 58, 61, 66, 71, 60, 55, 48],
]
EDGE_TARGETS = [
    ([12, 18, 25, 31, 38, 44, 51, 57, 64, 70, 77, 83], 8, True),
    ([6, 14, 19, 27, 32, 36, 45, 49, 70, 77, 95, 88], 12, False),
    ([12, 18, 25, 31, 38, 44, 51, 57, 64, 70, 77, 83], 8, False),
    ([6, 14, 19, 27, 32, 36, 45, 49, 70, 77, 95, 88], 12, True),
]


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

    # exact matches under THRESHOLD 0 with saturating steps, so a single count flips a block
    config = dpe.FrameConfig(width=640, threshold=0, gain=1031, offset=-5)
    regions = [(0, 37), (300, 41)]
    color, mono = stereo_pair(noise, stepped_world(noise, 640, regions), region_map(8, 640, regions))
    segment.add(Frame(config, mono, color, None))
    first_exact = len(segment.frames) - 1
    lanes = {"mc": set(), "cm": set()}
    placed = []
    for disparities in EXACT_TARGETS:
        config = dpe.FrameConfig(width=640, threshold=0, gain=1031, offset=-5)
        targets = [Target(d, 17 + 5 * index) for index, d in enumerate(disparities)]
        placed += targets
        color, mono = sensitive_scene(noise, 640, targets, lanes, steps=True)
        frame = Frame(config, mono, color, None)
        segment.add(frame)
        checks.append((f"targets of frame {len(segment.frames) - 1}", target_check(frame, targets)))

    checks.append(("saturating steps at every residue, line parity and camera",
                   lambda bands: not missing_steps(segment.frames[first_exact:])))

    # costs at the threshold, exactly or one count over, with loud lines
    for number, (disparities, threshold, banded) in enumerate(EDGE_TARGETS):
        if number % 2 == 0:
            lanes = {"mc": set(), "cm": set()}
        config = dpe.FrameConfig(width=640, threshold=threshold, gain=950 + 47 * number, offset=31 - 15 * number)
        targets = [Target(d, 17 + 5 * index, edge=1 + index % 2) for index, d in enumerate(disparities)]
        placed += targets
        shape = threshold_edges(threshold, (40, 120), 3, banded)
        color, mono = sensitive_scene(noise, 640, targets, lanes, shaped=shape, prefer_below=None)
        frame = Frame(config, mono, color, None)
        segment.add(frame)
        checks.append((f"targets of frame {len(segment.frames) - 1}", target_check(frame, targets)))
    checks.append(("every lane wins at THRESHOLD 0 and at each side of the threshold, and is a runner-up both ways",
                   lambda bands: lane_gaps(placed) == []))
    checks.append(("valid blocks at every mono word offset", lambda bands: word_offsets(bands) == set(range(10))))
    return Case("arith", [segment], status=[0], valid=(0.3, 0.95), checks=checks)


def word_offsets(bands):
    return {int(8 * b - band.match.dcm[b]) % 10 for band in bands for b in np.flatnonzero(band.match.valid)}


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
    (frames_ahead, 1011),
    (held_output, 1012),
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
        if segment.hold is not None:
            write_hex(directory / f"s{index}_hold.hex", segment.hold, 4)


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
        for disparity_range in case.same_at:
            other = dpe.run(segments, disparity_range)
            if any(not np.array_equal(a.output, b.output) or a.status != b.status for a, b in zip(results, other)):
                print(f"{'':14s} ERROR output differs at DISPARITY_RANGE {disparity_range}")
                failures += 1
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
