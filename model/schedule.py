import argparse
import bisect
import sys
import time
from collections import defaultdict
from dataclasses import dataclass, replace

WIDTHS = (136, 200, 640)
MARGIN = 128
BAND_LINES = 8
BLOCK_CYCLES = 64
ROW_CYCLES = 8
STREAM_CYCLES = 15
MONO = "mono"
COLOR = "color"

# Registers after the bank address register, which loads at the edge after a read is presented
PIPELINE = ("SRAM access", "read-data register", "row buffer", "window register", "lane input register")
ADDRESS_EDGE = 1
ROW_BUFFER_EDGE = ADDRESS_EDGE + PIPELINE.index("row buffer") + 1
BEAT_EDGE = ADDRESS_EDGE + PIPELINE.index("read-data register") + 2
PATH_EDGES = len(PIPELINE)


@dataclass(frozen=True)
class Timing:
    latency: int = 40         # end of a band's matching slots to its first output beat
    queue: int = 8            # mono line-0 write queue, in words
    consume: int = 5          # first word landing to the first pass of a row (stream_words(D) - 7)
    match_start: int = 1      # last write of a band to its first matching read
    fetch_ahead: int = 8      # first output read of a block, before its first beat
    bands: int = 4
    disparity_range: int = 96


class Violation(Exception):
    pass


class Violations:
    def __init__(self, stop_at_first=False, examples=3):
        self.counts = defaultdict(int)
        self.messages = defaultdict(list)
        self.stop_at_first = stop_at_first
        self.examples = examples

    def add(self, kind, message):
        self.counts[kind] += 1
        if len(self.messages[kind]) < self.examples:
            self.messages[kind].append(message)
        if self.stop_at_first:
            raise Violation(f"{kind}: {message}")

    def total(self):
        return sum(self.counts.values())

    def report(self, prefix):
        for kind, count in sorted(self.counts.items()):
            print(f"{prefix}FAIL {kind}: {count}")
            for message in self.messages[kind]:
                print(f"{prefix}     {message}")


def address(line, word):
    if word >= 64:
        raise ValueError(f"word {word} does not fit the 6-bit word address")
    return (line >> 1) * 64 + word


class BandRun:
    def __init__(self, width, timing, violations, check_rows=True):
        self.width = width
        self.timing = timing
        self.violations = violations
        self.check_rows = check_rows
        self.words = -(-width // 10)
        self.blocks = width // 8
        self.lanes = timing.disparity_range // 8
        self.writes = {}
        self.history = defaultdict(list)
        self.busy = defaultdict(dict)
        self.matching = defaultdict(list)
        self.match_start = {}
        self.matching_reads = 0
        self.output_reads_done = 0
        self.shortest_path = None
        self.longest_stream = 0
        self.tightest_row_buffer = None
        self.handover = None

    # BANK ACCESSES

    def occupy(self, bank, cycle, what):
        held = self.busy[bank].get(cycle)
        if held is not None:
            self.violations.add("two accesses to one bank in a cycle", f"W={self.width} {bank} cycle {cycle}: {held[1]} and {what}")
            return
        self.busy[bank][cycle] = what

    def during_matching(self, pair, cycle):
        intervals = self.matching[pair]
        index = bisect.bisect_right(intervals, (cycle, float("inf"))) - 1
        return index >= 0 and intervals[index][0] <= cycle <= intervals[index][1]

    # WRITES

    def produced(self, band, line, word):
        last_pixel = min(10 * word + 10, self.width - 1)
        return band * BAND_LINES * self.width + line * self.width + last_pixel + 1

    def queued(self, band, word):
        """A line-0 word leaves the queue when the word Q places later in the stream arrives, line 1 included."""
        later = word + self.timing.queue
        if later < self.words:
            return self.produced(band, 0, later)
        return self.produced(band, 1, later - self.words)

    def schedule_writes(self):
        for camera in (MONO, COLOR):
            for band in range(self.timing.bands):
                for line in range(BAND_LINES):
                    for word in range(self.words):
                        if camera == MONO and line == 0:
                            cycle = self.queued(band, word)
                        else:
                            cycle = self.produced(band, line, word)
                        bank = (camera, band % 2, line % 2)
                        self.writes[(camera, band, line, word)] = cycle
                        self.history[(bank, address(line, word))].append(cycle)
                        self.occupy(bank, cycle, ("write", f"band {band} line {line} word {word}"))
        for cycles in self.history.values():
            cycles.sort()

    def check_read(self, camera, band, line, word, cycle, what):
        written = self.writes[(camera, band, line, word)]
        if written >= cycle:
            self.violations.add("read before the word is written", f"W={self.width} {camera} band {band} line {line} word {word}: {what} at {cycle}, written at {written}")
        cycles = self.history[((camera, band % 2, line % 2), address(line, word))]
        later = bisect.bisect_right(cycles, written)
        overwritten = cycles[later] if later < len(cycles) else None
        if overwritten is not None and overwritten <= cycle:
            self.violations.add("word overwritten before its last read", f"W={self.width} {camera} band {band} line {line} word {word}: {what} at {cycle}, overwritten at {overwritten}")
        return None if overwritten is None else overwritten - cycle

    # MATCHING

    def streams(self, block):
        top = 8 * block + 7
        mono_low = max(0, 8 * block - self.timing.disparity_range + 1)
        color_high = min(self.width - 1, 8 * block + self.timing.disparity_range + 6)
        return {
            MONO: list(range(top // 10, mono_low // 10 - 1, -1)),
            COLOR: list(range(8 * block // 10, color_high // 10 + 1)),
        }

    def needed_columns(self, block, rank):
        """Column ranges that one pass reads from each camera's row buffer."""
        left = 8 * block
        first = self.lanes * rank
        last = first + self.lanes - 1
        mono = [(left, left + 7)]
        low = max(0, left - last)
        high = left + 7 - first
        if high >= 0:
            mono.append((low, high))
        color = [(left, left + 7)]
        reach = min(last, self.width - 8 - left)
        if first <= reach:
            color.append((left + first, left + 7 + reach))
        return {MONO: mono, COLOR: color}

    def check_row(self, block, row, row_start, streams):
        landed = row_start + ROW_BUFFER_EDGE
        last_use = {MONO: {}, COLOR: {}}
        slots = {camera: {word: slot for slot, word in enumerate(words)} for camera, words in streams.items()}
        for rank in range(8):
            window_edge = landed + self.timing.consume + rank
            for camera, ranges in self.needed_columns(block, rank).items():
                for low, high in ranges:
                    for word in range(low // 10, high // 10 + 1):
                        slot = slots[camera].get(word)
                        if slot is None:
                            self.violations.add("gradient outside the read stream", f"W={self.width} block {block} row {row} pass {rank} {camera} word {word}")
                            continue
                        path = window_edge + 1 - (row_start + slot + ADDRESS_EDGE)
                        if self.shortest_path is None or path < self.shortest_path:
                            self.shortest_path = path
                        if path < PATH_EDGES:
                            self.violations.add("gradient consumed before it lands", f"W={self.width} block {block} row {row} pass {rank} {camera} slot {slot}: lands at edge {landed + slot}, window at edge {window_edge}")
                        last_use[camera][slot] = window_edge

        # the same row buffer is refilled by the row two later
        refill = row_start + 2 * ROW_CYCLES + ROW_BUFFER_EDGE
        for camera, uses in last_use.items():
            for slot, edge in uses.items():
                margin = refill + slot - edge
                if self.tightest_row_buffer is None or margin < self.tightest_row_buffer:
                    self.tightest_row_buffer = margin
                if margin < 0:
                    self.violations.add("row buffer overwritten before its last read", f"W={self.width} block {block} row {row} {camera} slot {slot}: read at edge {edge}, refilled at edge {refill + slot}")

    def schedule_matching(self):
        for band in range(self.timing.bands):
            last_write = max(cycle for (camera, owner, line, word), cycle in self.writes.items() if owner == band)
            start = last_write + self.timing.match_start
            self.match_start[band] = start
            end = start
            for block in range(self.blocks):
                streams = self.streams(block)
                for camera, words in streams.items():
                    self.longest_stream = max(self.longest_stream, len(words))
                    if len(words) > STREAM_CYCLES:
                        self.violations.add("read stream longer than 15 cycles", f"W={self.width} block {block} {camera}: {len(words)} words")
                for row in range(BAND_LINES):
                    row_start = start + block * BLOCK_CYCLES + row * ROW_CYCLES
                    for camera, words in streams.items():
                        for slot, word in enumerate(words):
                            cycle = row_start + slot
                            self.occupy((camera, band % 2, row % 2), cycle, ("matching", f"band {band} block {block} row {row} word {word}"))
                            self.check_read(camera, band, row, word, cycle, "matching read")
                            self.matching_reads += 1
                            end = max(end, cycle)
                    if self.check_rows:
                        self.check_row(block, row, row_start, streams)
            self.matching[band % 2].append((start, end))
        for intervals in self.matching.values():
            intervals.sort()

        # the band two later refills the pair after matching has let it go
        for band in range(self.timing.bands - 2):
            refill = min(cycle for (camera, owner, line, word), cycle in self.writes.items() if owner == band + 2)
            end = [last for first, last in self.matching[band % 2] if first == self.match_start[band]][0]
            self.handover = refill - end if self.handover is None else min(self.handover, refill - end)
        for (camera, band, line, word), cycle in self.writes.items():
            if self.during_matching(band % 2, cycle):
                self.violations.add("write to the pair being matched", f"W={self.width} {camera} band {band} line {line} word {word} at {cycle}")

    # OUTPUT FETCH

    def output_reads(self, camera, disparity):
        shift = disparity if camera == MONO else 0
        previous = -1
        waits = 0
        longest_wait = 0
        slack = None
        for band in range(self.timing.bands):
            first_beat = self.match_start[band] + self.blocks * BLOCK_CYCLES + self.timing.latency
            for line in range(BAND_LINES):
                bank = (camera, band % 2, line % 2)
                busy = self.busy[bank]
                for block in range(MARGIN // 8, self.blocks):
                    beat = first_beat + line * (self.width - MARGIN) + 8 * (block - MARGIN // 8)
                    low = 8 * block - shift
                    for word in range(low // 10, (low + 7) // 10 + 1):
                        cycle = max(beat - self.timing.fetch_ahead, previous + 1)
                        asked = cycle
                        while cycle in busy:
                            if busy[cycle][0] == "matching":
                                self.violations.add("output read meets a matching read", f"W={self.width} d={disparity} {camera} band {band} line {line} at {cycle}")
                            cycle += 1
                        waits += cycle - asked
                        longest_wait = max(longest_wait, cycle - asked)
                        previous = cycle
                        if self.during_matching(band % 2, cycle):
                            self.violations.add("output read of the pair being matched", f"W={self.width} d={disparity} {camera} band {band} line {line} at {cycle}")
                        if cycle + BEAT_EDGE > beat:
                            self.violations.add("output word late for its beat", f"W={self.width} d={disparity} {camera} band {band} line {line} block {block}: read at {cycle}, beat at {beat}")
                        left = self.check_read(camera, band, line, word, cycle, f"output read d={disparity}")
                        if left is not None and (slack is None or left < slack):
                            slack = left
                        self.output_reads_done += 1
        return waits, longest_wait, slack


def run_width(width, timing, violations, check_rows=True):
    run = BandRun(width, timing, violations, check_rows)
    run.schedule_writes()
    run.schedule_matching()
    waits, longest, slack = run.output_reads(COLOR, 0)
    mono_slack = None
    for disparity in range(timing.disparity_range):
        more, worst, left = run.output_reads(MONO, disparity)
        waits += more
        longest = max(longest, worst)
        if left is not None and (mono_slack is None or left < mono_slack):
            mono_slack = left
    return run, waits, longest, slack, mono_slack


def smallest_queue_failure(width, timing, depth):
    try:
        run_width(width, replace(timing, queue=depth), Violations(stop_at_first=True), check_rows=False)
    except Violation as first:
        return str(first)
    return "holds"


def smallest_queue(width, timing, limit):
    for depth in range(limit + 1):
        if smallest_queue_failure(width, timing, depth) == "holds":
            return depth
    return None


def stream_words(disparity_range):
    """The longest row stream: D + 7 columns starting anywhere in a word."""
    return (disparity_range + 15) // 10 + 1


def main():
    parser = argparse.ArgumentParser(description="Cycle-level check of the matching schedule and the band timeline.")
    parser.add_argument("--widths", type=int, nargs="+", default=list(WIDTHS))
    parser.add_argument("--latency", type=int, default=Timing.latency, help="cycles from the end of a band's matching slots to its first output beat")
    parser.add_argument("--queue", type=int, default=Timing.queue, help="mono line-0 write queue depth in words")
    parser.add_argument("--match-start", type=int, default=Timing.match_start, help="cycles from a band's last write to its first matching read")
    parser.add_argument("--bands", type=int, default=Timing.bands)
    parser.add_argument("--range", type=int, choices=(96, 112, 128), default=Timing.disparity_range, help="DISPARITY_RANGE")
    parser.add_argument("--unsafe", action="store_true", help="start consumption 1 cycle after the first word lands instead of the longest stream less 7")
    args = parser.parse_args()

    timing = Timing(latency=args.latency, queue=args.queue, match_start=args.match_start, bands=args.bands, disparity_range=args.range,
                    consume=1 if args.unsafe else stream_words(args.range) - 7)
    print(f"schedule: D={timing.disparity_range}, {timing.bands} bands, matching start {timing.match_start}, output latency {timing.latency}, "
          f"mono line-0 queue {timing.queue} words, consumption {timing.consume} cycles after the first word lands")
    print(f"schedule: address register to lane input through {', '.join(PIPELINE)}")
    started = time.monotonic()
    failures = 0
    deepest = 0
    shortest = None
    longest_stream = 0
    for width in args.widths:
        violations = Violations()
        run, waits, longest, slack, mono_slack = run_width(width, timing, violations)
        depth = smallest_queue(width, timing, max(timing.queue, 16))
        deepest = None if depth is None or deepest is None else max(deepest, depth)
        shortest = run.shortest_path if shortest is None else min(shortest, run.shortest_path)
        longest_stream = max(longest_stream, run.longest_stream)
        print(f"W={width}: {len(run.writes)} writes, {run.matching_reads} matching reads, {run.output_reads_done} output reads for d=0..{timing.disparity_range - 1}")
        print(f"       tightest gradient {run.shortest_path} edges, row buffer margin {run.tightest_row_buffer} edges, pair handover margin {run.handover} cycles, "
              f"output waits {waits} cycles (longest {longest}), overwrite margin color {slack} mono {mono_slack} cycles, "
              f"smallest mono queue {depth if depth is not None else 'none'}")
        if depth is not None and depth > 0:
            print(f"       with a queue of {depth - 1}: {smallest_queue_failure(width, timing, depth - 1)}")
        violations.report("       ")
        failures += violations.total()

    if shortest != PATH_EDGES:
        print(f"schedule: FAIL the tightest gradient takes {shortest} edges from the bank address register to the lane input register, "
              f"the specification counts {PATH_EDGES}")
        failures += 1
    queue_note = "none holds" if deepest is None else f"{deepest} words"
    print(f"schedule: tightest gradient {shortest} edges with streams of at most {longest_stream} words, smallest mono line-0 queue for all widths {queue_note}, {time.monotonic() - started:.1f} s")
    if failures:
        print(f"schedule: FAIL, {failures} violations")
        return 1
    print("schedule: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
