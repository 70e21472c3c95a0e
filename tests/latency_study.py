"""Cycle model of the lane readers and the switch that compares the design's reader with readers that
issue a read only when the switch can take its stub at once (read admission).

It prints, for each bench case, the cycles from an event's first SRAM read until its last stub is in a
column output register (min, mean and max over the case's events), and the longest wait of any stub in a
switch queue, to which the 13 cycles of an uncontended stub add. It is a model, not the RTL: it checks
itself only against the reference model's drain_cycles, whose figures it must repeat for the design's
reader, and it says nothing of timing or area.

Readers compared:
  queues     the design: bin lists read in bit-reversed order of the bin-sorted bank, four-entry switch
             queues, round robin at each column (the reference model's drain_cycles)
  admit-K    each lane reads one stub a cycle from a bin whose columns (those whose windows cover any
             phi of the bin) have at most K stubs waiting once this cycle's stubs are counted. Columns
             serve in arrival order, so K = 0 means no wait in any switch, and K above 0 a wait of at
             most K only in one that serves in arrival order. The lanes choose in turn, the first lane
             rotating each cycle, and each takes the bin of its next bit-reversed position if it may,
             else its lowest bin that it may read. A bin read in the last cycle waits one cycle, as in the
             design.
  fixed-K    as admit-K with lane 0 always choosing first
  lowest-K   as admit-K, but each lane takes its lowest bin that it may read, with no bit-reversed order
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtf_model as model  # noqa: E402
import gen_cases  # noqa: E402

UNCONTENDED = 13   # SRAM read to the south tile's accumulators (specification, Latency)
PIPELINE = 3       # read, read data and lane head ahead of the queues, as in drain_cycles
BIN_SHIFT = model.PHI_MAX.bit_length() - 4


def bin_of(stub):
    return stub[0] >> BIN_SHIFT


def wanted(top, phi):
    return [c for c in range(model.TILE_COLS) if top.win_lo[c] <= phi <= top.win_hi[c]]


def bin_columns(top, b):
    low, high = b << BIN_SHIFT, ((b + 1) << BIN_SHIFT) - 1
    return frozenset(c for c in range(model.TILE_COLS) if not (high < top.win_lo[c] or low > top.win_hi[c]))


def queue_drain(lane_stubs, top, queue_depth=4):
    """drain_cycles of the reference model, with each stub's wait in the queues recorded.

    Returns the drain cycles and the longest wait: the cycles by which the stub's last copy leaves its
    queue later than it would with every queue empty."""
    readers = [model.BinReader(stubs, lane) for lane, stubs in enumerate(lane_stubs)]
    inflight = [None] * model.LANES
    read_data = [None] * model.LANES
    head = [None] * model.LANES
    queues = [[[] for _ in range(model.TILE_COLS)] for _ in range(model.LANES)]
    last_grant = [model.LANES - 1] * model.TILE_COLS
    copies = {}
    longest = 0
    cycle = 0
    last_output = -1

    def busy():
        return any(readers[lane].pending() or inflight[lane] or read_data[lane] or head[lane] or any(queues[lane])
                   for lane in range(model.LANES))

    while busy():
        occupancy = [[len(queue) for queue in lane_queues] for lane_queues in queues]
        for lane in range(model.LANES):
            if head[lane] is None:
                continue
            stub, issued = head[lane]
            columns = wanted(top, stub[0])
            if all(occupancy[lane][c] < queue_depth for c in columns):
                for c in columns:
                    queues[lane][c].append(head[lane])
                copies[id(head[lane])] = len(columns)
                if not columns:
                    longest = max(longest, cycle - issued - PIPELINE)
                head[lane] = None
        for column in range(model.TILE_COLS):
            for step in range(1, model.LANES + 1):
                lane = (last_grant[column] + step) % model.LANES
                if queues[lane][column]:
                    entry = queues[lane][column].pop(0)
                    copies[id(entry)] -= 1
                    if copies[id(entry)] == 0:
                        longest = max(longest, cycle - entry[1] - PIPELINE)
                    last_grant[column] = lane
                    last_output = cycle
                    break
        for lane in range(model.LANES):
            if head[lane] is not None:
                readers[lane].idle()
                continue
            head[lane] = read_data[lane]
            read_data[lane] = inflight[lane]
            stub = readers[lane].read()
            inflight[lane] = (stub, cycle) if stub is not None else None
        cycle += 1
    return last_output + 1, longest


def admission_drain(lane_stubs, top, slack, choice="preferred", rotate=True):
    """Drain cycles and longest wait when a read is issued only if its stub waits at most slack cycles."""
    readers = [model.BinReader(stubs, lane) for lane, stubs in enumerate(lane_stubs)]
    counts = [[len(reader.lists[b]) for b in range(model.LIST_BINS)] for reader in readers]
    columns_of = [bin_columns(top, b) for b in range(model.LIST_BINS)]
    last_bin = [None] * model.LANES
    waiting = [0] * model.TILE_COLS   # stubs still in each column's queues after a cycle
    first = 0
    cycle = 0
    longest = 0
    last_output = -1
    left = sum(map(sum, counts))
    while left or any(waiting):
        entering = [0] * model.TILE_COLS
        order = [(first + i) % model.LANES for i in range(model.LANES)] if rotate else range(model.LANES)
        chosen = {}
        for lane in order:
            reader = readers[lane]
            bins = [b for b in range(model.LIST_BINS) if counts[lane][b] and b != last_bin[lane]
                    and all(waiting[c] + entering[c] <= slack for c in columns_of[b])]
            if not bins:
                continue
            if choice == "lowest":
                pick = min(bins)
            else:
                while reader.pointer < len(reader.positions):
                    position = reader.positions[reader.pointer]
                    preferred = max(k for k in range(model.LIST_BINS) if reader.starts[k] <= position)
                    if counts[lane][preferred]:
                        break
                    reader.pointer += 1
                else:
                    preferred = None
                pick = preferred if preferred in bins else min(bins)
                if pick == preferred:
                    reader.pointer += 1
            chosen[lane] = pick
            counts[lane][pick] -= 1
            left -= 1
            for c in columns_of[pick]:
                longest = max(longest, waiting[c] + entering[c])
                entering[c] += 1
        for lane in range(model.LANES):
            last_bin[lane] = chosen.get(lane)
        for c in range(model.TILE_COLS):
            total = waiting[c] + entering[c]
            if total:
                last_output = cycle + PIPELINE
            waiting[c] = max(0, total - 1)
        first = (first + 1) % model.LANES
        cycle += 1
    return last_output + 1, longest


READERS = (
    ("queues", None),
    ("admit-0", lambda stubs, top: admission_drain(stubs, top, 0)),
    ("admit-1", lambda stubs, top: admission_drain(stubs, top, 1)),
    ("fixed-0", lambda stubs, top: admission_drain(stubs, top, 0, rotate=False)),
    ("lowest-0", lambda stubs, top: admission_drain(stubs, top, 0, choice="lowest")),
)

def case_large_bins(geometry):
    """Evenly spread events whose lanes each hold 16 stubs of each of bins 0 to 11 and all 64 of one of
    bins 12 to 15, a different one each, shuffled: the event that the bins read in plain turns drained
    slowly (run record *Lane read order and the faults at the ports*)."""
    source = gen_cases.Source(geometry, 2024)
    width = 1 << BIN_SHIFT
    events = []
    for _ in range(8):
        lanes = []
        for lane in range(model.LANES):
            stubs = []
            for b in list(range(12)) * 16 + [12 + lane] * 64:
                stubs.append((source.random.randint(b * width, b * width + width - 1),
                              source.random.randrange(model.LAYERS)))
            source.random.shuffle(stubs)
            lanes.append(gen_cases.lane_words(stubs, source))
        events.append(lanes)
    return events


CASES = (
    ("even", gen_cases.case_even),
    ("sorted", gen_cases.case_sorted),
    ("quarters", gen_cases.case_quarters),
    ("spread", gen_cases.case_spread),
    ("limits", gen_cases.case_limits),
    ("large", case_large_bins),
)


def self_test(cells_per_tile):
    """The comparison with the reference model must fail when the queue model's queues are one entry short."""
    geometry = model.Geometry(cells_per_tile)
    configuration = model.Configuration().apply_words(
        model.configuration_words(gen_cases.configuration_a(geometry)))
    for lanes in gen_cases.case_even(geometry):
        stored = [model.fill_lane(words).stored for words in lanes]
        drain, _ = queue_drain(stored, configuration.top, queue_depth=3)
        reference = model.drain_cycles(stored, configuration.top)
        if drain != reference:
            print(f"SELF-TEST PASS: with three-entry queues the queue model gives {drain} cycles, the reference {reference}")
            return True
    print("SELF-TEST FAIL: three-entry queues repeat the reference model's figures")
    return False


def study(cells_per_tile):
    geometry = model.Geometry(cells_per_tile)
    configuration = model.Configuration().apply_words(
        model.configuration_words(gen_cases.configuration_a(geometry)))
    top = configuration.top
    failed = False
    print("drain cycles per event under cfg_a (min / mean / max) and the longest switch-queue wait (cycles)")
    print(f"{'case':9} " + " ".join(f"{name:>24}" for name, _ in READERS))
    for case, builder in CASES:
        events = builder(geometry)
        cells = []
        for name, reader in READERS:
            drains = []
            longest = 0
            for lanes in events:
                stored = [model.fill_lane(words).stored for words in lanes]
                if reader is None:
                    drain, wait = queue_drain(stored, top)
                    reference = model.drain_cycles(stored, top)
                    if drain != reference:
                        print(f"FAIL {case}: queue model {drain} cycles, reference model {reference}")
                        failed = True
                else:
                    drain, wait = reader(stored, top)
                drains.append(drain)
                longest = max(longest, wait)
            cells.append(f"{min(drains)}/{sum(drains) / len(drains):.1f}/{max(drains)} w{longest}")
        print(f"{case:9} " + " ".join(f"{cell:>24}" for cell in cells))
    print(f"latency of a stub = {UNCONTENDED} + its wait")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cells-per-tile", type=int, default=gen_cases.package_cells_per_tile())
    parser.add_argument("--self-test", action="store_true", help="show the comparison failing on a damaged queue model")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.cells_per_tile) else 1
    return 0 if study(arguments.cells_per_tile) else 1


if __name__ == "__main__":
    sys.exit(main())
