"""Generate the top-level test cases in tests/cases from the reference model."""

import argparse
import copy
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import rtf_model as model  # noqa: E402

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "rtf_pkg.sv")


def package_cells_per_tile():
    """CELLS_PER_TILE as the RTL package sets it, so that cases and RTL agree."""
    with open(PACKAGE) as package:
        for line in package:
            words = line.replace(";", " ").split()
            if "CELLS_PER_TILE" in words and "=" in words:
                return int(words[words.index("=") + 1])
    raise SystemExit("CELLS_PER_TILE not found in " + PACKAGE)
DELIMITER = 1 << 63
END_OF_TRACKS = (1 << 64) - 1
END_OF_STUBS = 0xFFFFFFFF
PHI_RANGE = model.PHI_MAX + 1
STUB_SPREAD = 6  # phi noise of a track stub

# Relative layer radii, from the innermost to the outermost layer.
RADII = [25 + 85 * layer / 7 for layer in range(model.LAYERS)]

# Words of <case>_info.hex, in order. Counters are the top's register values after the case,
# stubs include bad ones, and a column load is the most stubs one tile column takes in one event.
INFO_FIELDS = (
    "events", "stubs", "bad_stubs", "truncated_events", "unmatched_a",
    "unmatched_b", "stored", "dropped", "words_a", "words_b",
    "peaks_a", "peaks_b", "cells_per_tile", "stub_lines", "column_load_a", "column_load_b",
    "unmatched_event_b", "lane_1_event", "lane_3_event",
)
NO_EVENT = 0xFFFFFFFF

# Outer layers of cfg_c as (S, SCALE), where None keeps the S of cfg_a and A centres the rows as in cfg_a.
BROAD_LAYERS = {4: (None, 8), 5: (-330, 9), 6: (2047, 11), 7: (-2048, 15)}

# Layers of cfg_d as (A, S, SCALE), where None keeps the value of cfg_a. No other configuration uses these shifts.
CLIP_LAYERS = {6: (2560, 0, 12), 7: (None, None, 10)}

# Cells of every tile, as (local column, local row), whose clip logic the clip case exercises.
CLIP_CELLS = ((2, 5), (2, 3))

# Events of the spread case per lane order, and its phi bins.
SPREAD_EVENTS = 8
SPREAD_BINS = 16

# Phi of one bin of the lane readers.
BIN_WIDTH = 1024

# First limits event that fills one lane from the lowest bins, and the stubs that each lane sends past 256
# (bad on lane 1).
LOW_BINS_EVENT = 14
LOW_BINS_EXTRA = (0, 1, 1, 44)


# CONFIGURATIONS

def configuration_a(geometry):
    middle = (geometry.grid_rows - 1) / 2
    writes = []
    for layer in range(model.LAYERS):
        bend = round(384 * RADII[layer] / RADII[-1])
        writes.append((model.NODE_ALL_TILES, model.ADDR_A + layer, 512 - round(middle * bend)))
        writes.append((model.NODE_ALL_TILES, model.ADDR_S + layer, bend))
        writes.append((model.NODE_ALL_TILES, model.ADDR_SCALE + layer, 6 if layer < 4 else 5))
    writes.append((model.NODE_ALL_TILES, model.ADDR_P, 1024))
    writes.append((model.NODE_ALL_TILES, model.ADDR_THRESHOLD, 1200))
    for column in range(model.TILE_COLS):
        writes.append((model.NODE_TOP, model.ADDR_WIN_LO + column, max(0, 4096 * column - 1024)))
        writes.append((model.NODE_TOP, model.ADDR_WIN_HI + column, min(model.PHI_MAX, 4096 * column + 5119)))
    return writes


def configuration_b(geometry):
    middle = (geometry.grid_rows - 1) / 2
    writes = []
    for layer in range(model.LAYERS):
        bend = -40 * (layer + 1)
        writes.append((model.NODE_ALL_TILES, model.ADDR_A + layer, 520 - round(middle * bend)))
        writes.append((model.NODE_ALL_TILES, model.ADDR_S + layer, bend))
        writes.append((model.NODE_ALL_TILES, model.ADDR_SCALE + layer, 2))
    writes.append((model.NODE_ALL_TILES, model.ADDR_P, 1000))
    writes.append((model.NODE_ALL_TILES, model.ADDR_THRESHOLD, 500))
    writes.append((5, model.ADDR_THRESHOLD, 640))
    for column in range(model.TILE_COLS):
        writes.append((model.NODE_TOP, model.ADDR_WIN_LO + column, max(128, 4000 * column - 480)))
        writes.append((model.NODE_TOP, model.ADDR_WIN_HI + column, min(16255, 4000 * column + 4520)))
    return writes


def configuration_c(geometry):
    middle = (geometry.grid_rows - 1) / 2
    changed = {}
    for layer, (bend, scale) in BROAD_LAYERS.items():
        if bend is not None:
            changed[model.ADDR_A + layer] = 512 - round(middle * bend)
            changed[model.ADDR_S + layer] = bend
        changed[model.ADDR_SCALE + layer] = scale
    return [(node, address, changed.get(address, data) if node == model.NODE_ALL_TILES else data)
            for node, address, data in configuration_a(geometry)]


def configuration_d(geometry):
    changed = {}
    for layer, values in CLIP_LAYERS.items():
        for base, value in zip((model.ADDR_A, model.ADDR_S, model.ADDR_SCALE), values):
            if value is not None:
                changed[base + layer] = value
    return [(node, address, changed.get(address, data) if node == model.NODE_ALL_TILES else data)
            for node, address, data in configuration_a(geometry)]


def configuration_reset():
    writes = []
    for layer in range(model.LAYERS):
        writes.append((model.NODE_ALL_TILES, model.ADDR_A + layer, 0))
        writes.append((model.NODE_ALL_TILES, model.ADDR_S + layer, 0))
        writes.append((model.NODE_ALL_TILES, model.ADDR_SCALE + layer, 0))
    writes.append((model.NODE_ALL_TILES, model.ADDR_P, 0))
    writes.append((model.NODE_ALL_TILES, model.ADDR_THRESHOLD, 0xFFFF))
    for column in range(model.TILE_COLS):
        writes.append((model.NODE_TOP, model.ADDR_WIN_LO + column, 0))
        writes.append((model.NODE_TOP, model.ADDR_WIN_HI + column, model.PHI_MAX))
    return writes


# STUB SOURCES

class Source:
    """Stub positions in the geometry of cfg_a, or of the given writes."""

    def __init__(self, geometry, seed, writes=None):
        self.geometry = geometry
        self.random = random.Random(seed)
        words = model.configuration_words(writes or configuration_a(geometry))
        self.registers = model.Configuration().apply_words(words).tiles[0]

    def intercept(self, column, row, layer):
        registers = self.registers
        return registers.a[layer] + row * registers.s[layer] + column * registers.p

    def track(self, column, row, spread=STUB_SPREAD):
        stubs = []
        for layer in range(model.LAYERS):
            phi = self.intercept(column, row, layer)
            if spread:
                phi += self.random.gauss(0, spread)
            phi = round(phi)
            if 0 <= phi <= model.PHI_MAX:
                stubs.append((phi, layer))
        return stubs

    def random_track(self):
        column = self.random.uniform(0, model.GRID_COLS - 1)
        row = self.random.uniform(0, self.geometry.grid_rows - 1)
        return self.track(column, row)

    def noise(self, count, low=0, high=model.PHI_MAX):
        """Noise stubs spread evenly over [low, high]: one per equal slice."""
        if count <= 0:
            return []
        width = (high - low + 1) / count
        stubs = []
        for index in range(count):
            start = low + int(index * width)
            end = max(start, low + int((index + 1) * width) - 1)
            stubs.append((self.random.randint(start, end), self.random.randrange(model.LAYERS)))
        return stubs

    def mixed(self, total, tracks):
        stubs = []
        for _ in range(tracks):
            stubs.extend(self.random_track())
        stubs = stubs[:total]
        stubs.extend(self.noise(total - len(stubs)))
        self.random.shuffle(stubs)
        return stubs

    def even(self, total, tracks, slices=64):
        """Tracks, then noise that tops every phi slice up to the same count."""
        stubs = []
        for _ in range(tracks):
            stubs.extend(self.random_track())
        stubs = stubs[:total]
        width = (model.PHI_MAX + 1) // slices
        filled = [0] * slices
        for phi, _ in stubs:
            filled[phi // width] += 1
        share = total // slices
        missing = [max(0, share - count) for count in filled]
        while sum(missing) > total - len(stubs):
            missing[missing.index(max(missing))] -= 1
        while sum(missing) < total - len(stubs):
            missing[missing.index(min(missing))] += 1
        for index, count in enumerate(missing):
            stubs.extend(self.noise(count, index * width, (index + 1) * width - 1))
        self.random.shuffle(stubs)
        return stubs


def lane_words(stubs, source, last_empty=False, bad_positions=()):
    words = [model.stub_word(phi, layer, spare=source.random.randrange(16)) for phi, layer in stubs]
    for position in bad_positions:
        words[position] |= model.FLAG_BAD
    if last_empty or not words:
        words.append(model.stub_word(0, 0, empty=True, spare=source.random.randrange(16)))
    words[-1] |= model.FLAG_LAST
    return words


def deal(stubs, source, counts=None):
    """Split an event's stubs over the four lanes, 256 each unless counts are given."""
    if counts is None:
        counts = [len(stubs) // model.LANES] * model.LANES
        for lane in range(len(stubs) % model.LANES):
            counts[lane] += 1
    lanes = []
    start = 0
    for count in counts:
        lanes.append(lane_words(stubs[start:start + count], source))
        start += count
    return lanes


def random_counts(total, source):
    cuts = sorted(source.random.randint(0, total) for _ in range(model.LANES - 1))
    return [high - low for low, high in zip([0] + cuts, cuts + [total])]


# CASES

def case_even(geometry):
    source = Source(geometry, 101)
    events = []
    for _ in range(12):
        stubs = source.even(1024, source.random.randint(16, 40))
        events.append(deal(stubs, source))
    return events


def case_sorted(geometry):
    events = []
    for lanes in case_even(geometry):
        sorted_lanes = []
        for words in lanes:
            body = sorted((word & ~model.FLAG_LAST for word in words), key=lambda word: (word & model.PHI_MAX, word))
            body[-1] |= model.FLAG_LAST
            sorted_lanes.append(body)
        events.append(sorted_lanes)
    return events


def case_quarters(geometry):
    source = Source(geometry, 303)
    quarter = PHI_RANGE // model.LANES
    events = []
    for _ in range(8):
        stubs = source.mixed(1024, source.random.randint(16, 40))
        lanes = []
        for lane in range(model.LANES):
            low = lane * quarter
            own = [stub for stub in stubs if low <= stub[0] < low + quarter]
            source.random.shuffle(own)
            own = own[:model.LANE_DEPTH]
            own.extend(source.noise(model.LANE_DEPTH - len(own), low, low + quarter - 1))
            own.sort()
            lanes.append(lane_words(own, source))
        events.append(lanes)
    return events


def bit_reversed(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2)


def order_pairs(stubs, source):
    """Random pairs, the lower phi first in each."""
    stubs = stubs[:]
    source.random.shuffle(stubs)
    words = []
    for index in range(0, len(stubs), 2):
        words.extend(sorted(stubs[index:index + 2]))
    return words


def order_runs(stubs, source):
    """Random runs of 16, each in increasing phi."""
    stubs = stubs[:]
    source.random.shuffle(stubs)
    words = []
    for index in range(0, len(stubs), 16):
        words.extend(sorted(stubs[index:index + 16]))
    return words


def order_halves(stubs, source):
    """A stub of the lower half of phi, then one of the upper half, until one half runs out."""
    lower = [stub for stub in stubs if stub[0] < PHI_RANGE // 2]
    upper = [stub for stub in stubs if stub[0] >= PHI_RANGE // 2]
    source.random.shuffle(lower)
    source.random.shuffle(upper)
    words = []
    for index in range(max(len(lower), len(upper))):
        words.extend(lower[index:index + 1] + upper[index:index + 1])
    return words


def order_reversed(stubs, source):
    """Word k is the stub of rank bitrev(k) in phi, which the bit-reversed reader takes in phi order."""
    ranked = sorted(stubs)
    bits = (len(ranked) - 1).bit_length()
    return [ranked[bit_reversed(index, bits)] for index in range(len(ranked))]


SPREAD_ORDERS = (order_pairs, order_runs, order_halves, order_reversed)


def case_spread(geometry):
    """The same evenly spread events in each lane order of SPREAD_ORDERS, one block of events per order."""
    source = Source(geometry, 1001)
    width = PHI_RANGE // SPREAD_BINS
    share = model.LANES * model.LANE_DEPTH // SPREAD_BINS
    bases = []
    for _ in range(SPREAD_EVENTS):
        stubs = []
        for low in range(0, PHI_RANGE, width):
            stubs += [(source.random.randint(low, low + width - 1), source.random.randrange(model.LAYERS))
                      for _ in range(share)]
        source.random.shuffle(stubs)
        bases.append([stubs[lane * model.LANE_DEPTH:(lane + 1) * model.LANE_DEPTH] for lane in range(model.LANES)])
    events = []
    for order in SPREAD_ORDERS:
        for lanes in bases:
            events.append([lane_words(order(stubs, source), source) for stubs in lanes])
    return events


def peak_targets(geometry, parity):
    return [(column, row) for column in range(parity[0], model.GRID_COLS, 2)
            for row in range(parity[1], geometry.grid_rows, 2)]


def peak_pattern_stubs(source, configuration, targets, spread):
    """Tracks on the target cells.

    Layers whose stub would miss the phi range or the window of the cell's tile column are
    replaced by copies of the other layers, so that every target sum stays near 8 x 255.
    """
    stubs = []
    top = configuration.top
    for column, row in targets:
        tile_col = column // model.TILE_COLS
        track = [(phi, layer) for phi, layer in source.track(column, row, spread)
                 if top.win_lo[tile_col] <= phi <= top.win_hi[tile_col]]
        if not track:
            continue
        while len(track) < model.LAYERS:
            track = track + track[:model.LAYERS - len(track)]
        stubs.extend(track)
    return stubs


def case_peaks(geometry, configuration):
    """Every second column and row holds a peak, the row parity alternating between events.

    With an even number of rows per tile every tile is at its maximum in every event. With an
    odd number the two tile rows reach it in turn, because their border rows are adjacent.
    """
    source = Source(geometry, 404, configuration_b(geometry))
    engine = model.Engine(geometry.cells_per_tile)
    events = []
    for index in range(6):
        for column_parity in (index // 2 % 2, 1 - index // 2 % 2):
            targets = peak_targets(geometry, (column_parity, index % 2))
            stubs = peak_pattern_stubs(source, configuration, targets, spread=index)
            source.random.shuffle(stubs)
            lanes = deal(stubs, source)
            if engine.run_event(lanes, configuration).peaks == sorted(targets, key=lambda cell: (cell[1], cell[0])):
                break
        else:
            raise RuntimeError("no stub pattern gives a peak on every target cell")
        events.append(lanes)

    most = [0] * model.TILE_NODES
    for lanes in events:
        count = [0] * model.TILE_NODES
        for column, row in engine.run_event(lanes, configuration).peaks:
            count[geometry.node_of(column, row)] += 1
        most = [max(pair) for pair in zip(most, count)]
    if min(most) != geometry.max_peaks_per_tile:
        raise RuntimeError(f"a tile reaches {min(most)} peaks, not {geometry.max_peaks_per_tile}")
    return events


def corner_cells(geometry):
    """Cells around each interior tile corner, as (NW, NE, SW, SE)."""
    row = geometry.tile_rows
    return [((column - 1, row - 1), (column, row - 1), (column - 1, row), (column, row))
            for column in range(model.TILE_COLS, model.GRID_COLS, model.TILE_COLS)]


def case_corners(geometry):
    source = Source(geometry, 505)
    rows = geometry.tile_rows
    patterns = [
        ("NW", 3, "SE", 1), ("NW", 1, "SE", 3), ("NE", 3, "SW", 1), ("NE", 1, "SW", 3),
        ("NW", 2, "SE", 2), ("NE", 2, "SW", 2), ("SE", 2, None, 0), ("NW", 2, None, 0),
    ]
    names = ("NW", "NE", "SW", "SE")
    edge_cells = [(0, rows - 1), (model.GRID_COLS - 1, rows), (3, 0), (12, geometry.grid_rows - 1),
                  (4, 2), (11, rows + 3), (7, rows - 1), (8, rows)]
    events = []
    for index in range(8):
        stubs = []
        for number, junction in enumerate(corner_cells(geometry)):
            cells = dict(zip(names, junction))
            first, first_copies, second, second_copies = patterns[(index + 3 * number) % len(patterns)]
            stubs.extend(source.track(*cells[first], spread=2) * first_copies)
            if second:
                stubs.extend(source.track(*cells[second], spread=2) * second_copies)
        stubs.extend(source.track(*edge_cells[index], spread=2) * 2)
        stubs.extend(source.noise(40))
        source.random.shuffle(stubs)
        events.append(deal(stubs, source, random_counts(len(stubs), source)))
    return events


def case_limits(geometry):
    source = Source(geometry, 606)
    events = []

    # one lane past 256
    lanes = [lane_words(source.mixed(300, 20), source)]
    lanes += [lane_words(source.mixed(100, 6), source) for _ in range(3)]
    events.append(lanes)

    # empty lanes
    events.append([lane_words(source.mixed(150, 10), source), lane_words([], source),
                   lane_words([], source), lane_words(source.mixed(150, 10), source)])

    # bad stubs and words without a stub, bad last word on lane 2
    lanes = []
    for lane in range(model.LANES):
        stubs = source.mixed(120, 8)
        bad = sorted(source.random.sample(range(len(stubs)), 12))
        if lane == 2:
            bad.append(len(stubs) - 1)
        words = lane_words(stubs, source, bad_positions=bad)
        for position in sorted(source.random.sample(range(1, len(words) - 1), 5), reverse=True):
            words.insert(position, model.stub_word(source.random.randrange(PHI_RANGE), 3, empty=True))
        lanes.append(words)
    events.append(lanes)

    # every stub in one tile column, outside every overlap
    lanes = []
    for _ in range(model.LANES):
        stubs = source.noise(model.LANE_DEPTH, 5120, 7167)
        source.random.shuffle(stubs)
        lanes.append(lane_words(stubs, source))
    events.append(lanes)

    # exactly full lanes, and a last word without a stub
    lanes = [
        lane_words(source.mixed(256, 10), source, last_empty=True),
        lane_words(source.mixed(256, 10), source),
        lane_words(source.mixed(257, 10), source),
        lane_words(source.mixed(80, 4), source, last_empty=True),
    ]
    events.append(lanes)

    # no stub at all
    events.append([lane_words([], source) for _ in range(model.LANES)])

    # window edges and phi extremes under both configurations
    edges = {0, 1, model.PHI_MAX - 1, model.PHI_MAX}
    for writes in (configuration_a(geometry), configuration_b(geometry)):
        for node, address, data in writes:
            if node == model.NODE_TOP:
                edges.update({data - 1, data, data + 1})
    stubs = [(phi, source.random.randrange(model.LAYERS)) for phi in sorted(edges) if 0 <= phi <= model.PHI_MAX]
    stubs += source.track(6.0, geometry.tile_rows, spread=0) + source.track(10.4, 3.6)
    source.random.shuffle(stubs)
    events.append(deal(stubs, source))

    # saturation, and bad words past 256 that must not truncate
    centre = source.track(5, 5, spread=0)
    stubs = [centre[index % len(centre)] for index in range(model.LANE_DEPTH)]
    lanes = [lane_words(stubs, source) for _ in range(3)]
    lanes.append(lane_words(stubs + stubs[:5], source, last_empty=True,
                            bad_positions=range(model.LANE_DEPTH, model.LANE_DEPTH + 5)))
    events.append(lanes)

    # cells just below saturation, each peak with its north and south neighbour
    stubs = []
    for cell in near_saturation_cells(geometry):
        stubs += [(round(source.intercept(*cell, 0)), 0)] * model.LANE_DEPTH
    source.random.shuffle(stubs)
    events.append(deal(stubs, source))

    # two saturated columns across a tile column border, with equal neighbours on every side
    stubs = []
    for column, row in saturated_pair(geometry):
        stubs += [(round(source.intercept(column, row, 0)), 0)] * 300
    source.random.shuffle(stubs)
    events.append(deal(stubs, source))

    # stubs on one lane alone
    for lane in (1, 3):
        stubs = source.mixed(40, 3)
        events.append([lane_words(stubs if index == lane else [], source) for index in range(model.LANES)])

    # full lanes that no cfg_b window covers
    lanes = []
    for _ in range(model.LANES):
        stubs = source.noise(model.LANE_DEPTH // 2, 0, 127) + source.noise(model.LANE_DEPTH // 2, 16256, model.PHI_MAX)
        source.random.shuffle(stubs)
        lanes.append(lane_words(stubs, source))
    events.append(lanes)

    # a few stubs in bins 0 and 1 on every lane, so that no lane starts the next events with the last stub of
    # either bin at address 255
    events.append([lane_words(source.noise(8, 0, 2 * BIN_WIDTH - 1), source) for _ in range(model.LANES)])

    # each lane in turn with 256 stubs in bin 0, then in bins 0 and 1, closed by a word that is not stored
    for lane in range(model.LANES):
        for bins in (1, 2):
            stubs = source.noise(model.LANE_DEPTH + LOW_BINS_EXTRA[lane], 0, bins * BIN_WIDTH - 1)
            source.random.shuffle(stubs)
            if lane == 0:
                words = lane_words(stubs, source, last_empty=True)
            else:
                bad = range(model.LANE_DEPTH, len(stubs)) if lane == 1 else ()
                words = lane_words(stubs, source, bad_positions=bad)
            events.append([words if index == lane else lane_words([], source) for index in range(model.LANES)])
    return events


def near_saturation_cells(geometry):
    """Peaks that end between 0xFC00 and 0xFFFE under cfg_a, spread over the tiles and their borders."""
    rows = geometry.tile_rows
    return [(5, 2), (8, geometry.grid_rows - 3), (11, rows), (14, rows - 1)]


def saturated_pair(geometry):
    return [(3, geometry.tile_rows + 2), (4, geometry.tile_rows + 2)]


def fill_tails(events, lane):
    """Address of the last stub that the lane stored in each bin over the given events."""
    tails = {}
    for lanes in events:
        for address, (phi, _) in enumerate(model.fill_lane(lanes[lane]).stored):
            tails[phi // BIN_WIDTH] = address
    return tails


def check_limits(engine, events, configuration):
    """The saturation and low bin events must hold what they are meant to."""
    result = engine.run_event(events[8], configuration)
    for column, row in near_saturation_cells(engine.geometry):
        line = [result.sums[row + offset][column] for offset in (-1, 0, 1)]
        if (column, row) not in result.peaks or not all(0xFC00 <= value < model.SUM_MAX for value in line):
            raise RuntimeError(f"cell ({column}, {row}) is no peak just below saturation: {line}")

    result = engine.run_event(events[9], configuration)
    geometry = engine.geometry
    (west, middle), (east, _) = saturated_pair(geometry)
    side_by_side = all(result.sums[row][west] == result.sums[row][east] == model.SUM_MAX
                       for row in range(middle - 3, middle + 4))
    if not side_by_side or len(result.peaks) != 1:
        raise RuntimeError(f"saturated columns {west} and {east} give peaks {result.peaks}")
    column, row = result.peaks[0]
    if result.sums[row][column] != model.SUM_MAX or result.sums[row + 1][column] != model.SUM_MAX:
        raise RuntimeError(f"peak ({column}, {row}) is not saturated with an equal south neighbour")

    # The 256th stub must be stored before the last word, so that the count below every bin holds 256
    # before the bank closes. A reader that loses any one stub must change a word. Before a bank of bin 0
    # alone, the last stubs of bins 0 and 1 must lie below address 255, because a reader sent down a stale
    # list from there would otherwise read every address once.
    for number in range(2 * model.LANES):
        lane = number // 2
        lanes = events[LOW_BINS_EVENT + number]
        words = lanes[lane]
        stored = model.fill_lane(words).stored
        before_last = sum(1 for word in words[:-1] if not word & (model.FLAG_EMPTY | model.FLAG_BAD))
        bins = {phi // BIN_WIDTH for phi, _ in stored}
        if len(stored) != model.LANE_DEPTH or before_last < model.LANE_DEPTH or bins != set(range(number % 2 + 1)):
            raise RuntimeError(f"event {LOW_BINS_EVENT + number} does not fill lane {lane} from the lowest bins")
        tails = fill_tails(events[:LOW_BINS_EVENT + number], lane)
        if number % 2 == 0 and not (tails.get(0, 255) < 255 and tails.get(1, 255) < 255):
            raise RuntimeError(f"event {LOW_BINS_EVENT + number} follows lane {lane} tails {tails} of bins 0 and 1")
        result = engine.run_event(lanes, configuration)
        for index in range(len(stored)):
            sums, _, _ = engine.accumulate(stored[:index] + stored[index + 1:], configuration)
            peaks = engine.find_peaks(sums, configuration)
            if sorted(engine.track_word(sums, *peak, result.truncated) for peak in peaks) == result.words:
                raise RuntimeError(f"event {LOW_BINS_EVENT + number} hides the loss of stub {stored[index]}")


def case_small(geometry):
    """Tracks of both geometries, so that events differ between cfg_a and cfg_b and give peaks under both."""
    source = Source(geometry, 707)
    source_b = Source(geometry, 708, configuration_b(geometry))
    events = []
    for index in range(16):
        total = source.random.randint(16, 64)
        stubs = []
        for _ in range(source.random.randint(1, 2)):
            column = source_b.random.randint(1, model.GRID_COLS - 2)
            row = source_b.random.randint(1, geometry.grid_rows - 2)
            stubs.extend(source_b.track(column, row, spread=1))
        stubs += source.mixed(total - len(stubs), source.random.randint(1, 3))
        source.random.shuffle(stubs)
        counts = random_counts(total, source)
        if index % 5 == 3:
            counts = [0] + counts[1:-1] + [counts[0] + counts[-1]]
        events.append(deal(stubs, source, counts))
    return events


def case_dense(geometry, peaks):
    """A full event of layer 7 stubs, then two events of the peaks case."""
    source = Source(geometry, 808)
    stubs = [(source.random.randint(0, model.PHI_MAX), model.LAYERS - 1) for _ in range(model.LANES * model.LANE_DEPTH)]
    return [deal(stubs, source)] + peaks[:2]


def case_clip(geometry, configuration):
    """One event per cell of CLIP_CELLS, with that cell of every tile in the block of a peak.

    Each cell gets a track and, on every layer, stubs below its intercept at distances where the
    rounding of a negative distance goes wrong when a bit of the magnitude is lost: a multiple of
    2**SCALE less 16 (bit 4), and under SCALE 10 anything but a multiple of 1024.
    """
    source = Source(geometry, 909, configuration_d(geometry))
    registers = configuration.tiles[0]
    top = configuration.top
    events = []
    for local_column, local_row in CLIP_CELLS:
        stubs = []
        for node in range(model.TILE_NODES):
            column = model.TILE_COLS * (node % model.TILE_COLS) + local_column
            row = geometry.tile_rows * (node // model.TILE_COLS) + local_row
            stubs += source.track(column, row, spread=0) * 2
            for layer in range(model.LAYERS):
                size = 1 << registers.scale[layer]
                below = [1500 + source.random.randrange(1, 1024)] if size == 1024 else \
                    [size * multiple - 16 for multiple in (1, 2, 4)]
                for distance in below:
                    phi = round(source.intercept(column, row, layer)) - distance
                    window = top.win_lo[column // model.TILE_COLS], top.win_hi[column // model.TILE_COLS]
                    if window[0] <= phi <= window[1]:
                        stubs.append((phi, layer))
        source.random.shuffle(stubs)
        events.append(deal(stubs, source, random_counts(len(stubs), source)))
    return events


def clip_round_up(distance, scale, cell):
    """Whether a negative distance rounds up wrongly when the given cell's clip logic fails."""
    magnitude = -distance
    if distance >= 0 or (magnitude - 1) >> scale >= 31:
        return False
    if cell == (2, 5):
        return scale == 10 and magnitude % 1024 != 0
    return scale == 12 and magnitude % 4096 == 4096 - 16


def check_clip(engine, events, configuration):
    """A bin one too high in either clip cell of any single tile must change the words."""
    geometry = engine.geometry
    expected = [engine.run_event(lanes, configuration).words for lanes in events]
    plain_weights = model.row_weights
    blind = []
    for node, tile in enumerate(configuration.tiles):
        for cell in CLIP_CELLS:
            def weights(phi, layer, row, columns, registers, tile=tile, cell=cell):
                line = plain_weights(phi, layer, row, columns, registers)
                if registers is not tile or row % geometry.tile_rows != cell[1]:
                    return line
                shift = registers.scale[layer]
                base = phi - registers.a[layer] - row * registers.s[layer]
                for index, column in enumerate(columns):
                    distance = base - column * registers.p
                    if column % model.TILE_COLS == cell[0] and clip_round_up(distance, shift, cell):
                        line[index] = model.WEIGHT[min(31, (-distance >> shift) + 1)]
                return line

            model.row_weights = weights
            try:
                changed = [engine.run_event(lanes, configuration).words for lanes in events] != expected
            finally:
                model.row_weights = plain_weights
            if not changed:
                blind.append((node, cell))
    if blind:
        raise RuntimeError(f"clip case under cfg_d does not show a wrong bin in tile cells {blind}")


# OUTPUT

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def stub_lines(events):
    lines = []
    for lanes in events:
        for lane, words in enumerate(lanes):
            lines.extend(lane << 30 | word for word in words)
    return lines + [END_OF_STUBS]


def track_lines(results):
    lines = []
    for result in results:
        lines.extend(result.words)
        lines.append(DELIMITER)
    return lines + [END_OF_TRACKS]


def stale_corner_decisions(engine, previous, current, configuration):
    """Peaks that change when the diagonal neighbour across a tile corner is taken from the previous event."""
    geometry = engine.geometry
    changed = 0
    for row in range(geometry.grid_rows):
        for column in range(model.GRID_COLS):
            local_column = column % model.TILE_COLS
            local_row = row % geometry.tile_rows
            if local_column not in (0, model.TILE_COLS - 1) or local_row not in (0, geometry.tile_rows - 1):
                continue
            stale = [list(line) for line in current.sums]
            for dc, dr in ((-1, -1), (1, -1), (-1, 1), (1, 1)):
                neighbour_column, neighbour_row = column + dc, row + dr
                inside = 0 <= neighbour_column < model.GRID_COLS and 0 <= neighbour_row < geometry.grid_rows
                if inside and neighbour_column // model.TILE_COLS != column // model.TILE_COLS \
                        and neighbour_row // geometry.tile_rows != row // geometry.tile_rows:
                    stale[neighbour_row][neighbour_column] = previous.sums[neighbour_row][neighbour_column]
            threshold = engine.tile_registers(configuration, column, row).threshold
            if engine.is_peak(stale, column, row, threshold) != engine.is_peak(current.sums, column, row, threshold):
                changed += 1
    return changed


def first_event(items, wanted):
    return next((index for index, item in enumerate(items) if wanted(item)), NO_EVENT)


def check_small(engine, events, configurations):
    """Every event must tell cfg_a, cfg_b and cfg_c apart, and cfg_c must need SCALE bit 3 in every tile row.

    The second check runs the events again with SCALE taken modulo 8 in one row of one tile at a time.
    """
    words = {name: [engine.run_event(lanes, configurations[name]).words for lanes in events] for name in "abc"}
    for index in range(len(events)):
        if len({tuple(words[name][index]) for name in "abc"}) != 3:
            raise RuntimeError(f"small event {index} gives equal words under two configurations")

    configuration = configurations["c"]
    plain_weights = model.row_weights
    blind = []
    for node, tile in enumerate(configuration.tiles):
        narrow = copy.deepcopy(tile)
        narrow.scale = [scale % 8 for scale in tile.scale]
        for local_row in range(engine.geometry.tile_rows):
            row = node // model.TILE_COLS * engine.geometry.tile_rows + local_row

            def weights(phi, layer, stub_row, columns, registers, row=row, tile=tile, narrow=narrow):
                chosen = narrow if registers is tile and stub_row == row else registers
                return plain_weights(phi, layer, stub_row, columns, chosen)

            model.row_weights = weights
            try:
                changed = [engine.run_event(lanes, configuration).words for lanes in events] != words["c"]
            finally:
                model.row_weights = plain_weights
            if not changed:
                blind.append((node, local_row))
    if blind:
        raise RuntimeError(f"small under cfg_c does not show SCALE bit 3 in tile rows {blind}")


def check_dense(engine, events, configurations):
    """Any sum left from event 0 under cfg_c must change the words of events 1 and 2 under cfg_b."""
    geometry = engine.geometry
    configuration = configurations["c"]
    top = configuration.top
    load = [0] * model.TILE_COLS
    for words in events[0]:
        for phi, layer in model.fill_lane(words).stored:
            for tile_col in range(model.TILE_COLS):
                if not top.win_lo[tile_col] <= phi <= top.win_hi[tile_col]:
                    continue
                load[tile_col] += 1
                first = model.TILE_COLS * tile_col
                for row in range(geometry.grid_rows):
                    registers = engine.tile_registers(configuration, first, row)
                    if 0 in model.row_weights(phi, layer, row, range(first, first + model.TILE_COLS), registers):
                        raise RuntimeError(f"dense stub {phi} misses a cell of row {row}, tile column {tile_col}")
    if 0 in load:
        raise RuntimeError(f"dense event leaves a tile column empty: {load}")

    configuration = configurations["b"]
    cells = {(column, row) for column in range(model.GRID_COLS) for row in range(geometry.grid_rows)}
    for index in (1, 2):
        result = engine.run_event(events[index], configuration)
        near = {(column + dc, row + dr) for column, row in result.peaks for dc in (-1, 0, 1) for dr in (-1, 0, 1)}
        if not cells <= near or max(max(line) for line in result.sums) >= model.SUM_MAX:
            raise RuntimeError(f"dense event {index} has cells away from every peak or saturated")
        for column, row in sorted(cells):
            sums = [list(line) for line in result.sums]
            sums[row][column] += 1
            peaks = engine.find_peaks(sums, configuration)
            words = sorted(engine.track_word(sums, *peak, result.truncated) for peak in peaks)
            if words == result.words:
                raise RuntimeError(f"dense event {index} hides one more in cell ({column}, {row})")


def drain_figures(events, configuration, order):
    figures = []
    for lanes in events:
        stored = [model.fill_lane(words).stored for words in lanes]
        figures.append(model.drain_cycles(stored, configuration.top, order))
    return figures


def print_drains(cells_per_tile):
    geometry = model.Geometry(cells_per_tile)
    configuration = model.Configuration().apply_words(model.configuration_words(configuration_a(geometry)))
    print("drain cycles per event under cfg_a (min / mean / max)")
    print(f"{'case':9} " + " ".join(f"{order:>20}" for order in model.READ_ORDERS))
    for case, builder in (("even", case_even), ("sorted", case_sorted), ("quarters", case_quarters),
                          ("limits", case_limits), ("spread", case_spread)):
        events = builder(geometry)
        cells = []
        for order in model.READ_ORDERS:
            figures = drain_figures(events, configuration, order)
            cells.append(f"{min(figures)} / {sum(figures) / len(figures):.0f} / {max(figures)}")
        print(f"{case:9} " + " ".join(f"{cell:>20}" for cell in cells))


def generate(directory, cells_per_tile, quiet=False):
    geometry = model.Geometry(cells_per_tile)
    engine = model.Engine(cells_per_tile)
    writes = {"a": configuration_a(geometry), "b": configuration_b(geometry), "c": configuration_c(geometry),
              "d": configuration_d(geometry), "reset": configuration_reset()}
    configurations = {name: model.Configuration().apply_words(model.configuration_words(items))
                      for name, items in writes.items()}
    os.makedirs(directory, exist_ok=True)
    for name, items in writes.items():
        write_lines(os.path.join(directory, f"cfg_{name}.hex"), model.configuration_words(items), 8)

    cases = {
        "even": case_even(geometry),
        "sorted": case_sorted(geometry),
        "quarters": case_quarters(geometry),
        "peaks": case_peaks(geometry, configurations["b"]),
        "corners": case_corners(geometry),
        "limits": case_limits(geometry),
        "small": case_small(geometry),
        "spread": case_spread(geometry),
    }
    cases["dense"] = case_dense(geometry, cases["peaks"])
    cases["clip"] = case_clip(geometry, configurations["d"])
    check_limits(engine, cases["limits"], configurations["a"])
    check_small(engine, cases["small"], configurations)
    check_dense(engine, cases["dense"], configurations)
    check_clip(engine, cases["clip"], configurations["d"])
    summary = []
    for case, events in cases.items():
        results = {}
        for name, configuration in configurations.items():
            results[name] = [engine.run_event(lanes, configuration) for lanes in events]
            write_lines(os.path.join(directory, f"{case}_{name}_tracks.hex"), track_lines(results[name]), 16)
        lines = stub_lines(events)
        write_lines(os.path.join(directory, f"{case}_stubs.hex"), lines, 8)

        first = results["a"]
        counters = {name: model.counter_registers(results[name]) for name in ("a", "b")}
        info = {
            "events": len(events),
            "stubs": sum(result.stubs for result in first),
            "bad_stubs": counters["a"][model.ADDR_BAD_STUBS],
            "truncated_events": counters["a"][model.ADDR_TRUNCATED],
            "unmatched_a": counters["a"][model.ADDR_UNMATCHED],
            "unmatched_b": counters["b"][model.ADDR_UNMATCHED],
            "stored": sum(result.stored for result in first),
            "dropped": sum(result.dropped for result in first),
            "cells_per_tile": cells_per_tile,
            "stub_lines": len(lines) - 1,
            "unmatched_event_b": first_event(results["b"], lambda result: 0 < result.stored == result.unmatched),
        }
        for lane in (1, 3):
            info[f"lane_{lane}_event"] = first_event(events, lambda lanes: [
                bool(model.fill_lane(words).stored) for words in lanes] == [index == lane for index in range(4)])
        for name in ("a", "b"):
            info[f"words_{name}"] = sum(len(result.words) for result in results[name])
            info[f"peaks_{name}"] = sum(len(result.peaks) for result in results[name])
            info[f"column_load_{name}"] = max(max(result.column_load) for result in results[name])
        write_lines(os.path.join(directory, f"{case}_info.hex"), [info[field] for field in INFO_FIELDS], 8)

        stale = {name: sum(stale_corner_decisions(engine, results[name][index - 1], results[name][index],
                                                  configurations[name]) for index in range(1, len(events)))
                 for name in ("a", "b")}
        drains = drain_figures(events, configurations["a"], "bit-reversed")
        summary.append((case, events, results, stale, drains))

    if not quiet:
        print_summary(summary, geometry)
    return summary


def print_summary(summary, geometry):
    print(f"CELLS_PER_TILE {geometry.cells_per_tile}, grid 16 x {geometry.grid_rows}")
    header = ("case", "events", "stubs", "bad", "trunc", "unmatched a/b", "peaks a min/mean/max",
              "peaks b min/mean/max", "load a min/max", "drain a max", "stale a/b")
    rows = [header]
    for case, events, results, stale, drains in summary:
        first = results["a"]
        peaks = {name: [len(result.peaks) for result in results[name]] for name in ("a", "b")}
        loads = [load for result in first for load in result.column_load]
        rows.append((
            case, len(events), sum(result.stubs for result in first), sum(result.bad for result in first),
            sum(result.truncated for result in first),
            f"{sum(result.unmatched for result in first)}/{sum(result.unmatched for result in results['b'])}",
            *(f"{min(peaks[name])}/{sum(peaks[name]) / len(events):.1f}/{max(peaks[name])}" for name in ("a", "b")),
            f"{min(loads)}/{max(loads)}", max(drains), f"{stale['a']}/{stale['b']}",
        ))
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(header))]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        print("  ".join(cells))


def read_lines(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def replay(directory, cells_per_tile):
    """Run every committed stub file through the model as the testbench would read it."""
    engine = model.Engine(cells_per_tile)
    problems = []
    names = sorted(name[:-len("_stubs.hex")] for name in os.listdir(directory) if name.endswith("_stubs.hex"))
    for case in names:
        lines = read_lines(os.path.join(directory, f"{case}_stubs.hex"))
        if lines[-1] != END_OF_STUBS:
            problems.append(f"{case}: stub file lacks its end marker")
            continue
        streams = [[line & 0xFFFFFF for line in lines[:-1] if line >> 30 == lane] for lane in range(model.LANES)]
        info = read_lines(os.path.join(directory, f"{case}_info.hex"))
        for name in ("a", "b", "c", "d", "reset"):
            configuration = model.Configuration().apply_words(read_lines(os.path.join(directory, f"cfg_{name}.hex")))
            results = engine.run_stream(streams, configuration)
            expected = []
            current = []
            for word in read_lines(os.path.join(directory, f"{case}_{name}_tracks.hex")):
                if word == END_OF_TRACKS:
                    break
                if word == DELIMITER:
                    expected.append(current)
                    current = []
                else:
                    current.append(word)
            if len(results) != info[0]:
                problems.append(f"{case}: {len(results)} events in the stub file, info says {info[0]}")
            if [result.words for result in results] != expected:
                problems.append(f"{case}_{name}: replayed words differ from the tracks file")
    return problems


def check(cells_per_tile):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, cells_per_tile, quiet=True)
        fresh = sorted(name for name in os.listdir(scratch) if name.endswith(".hex"))
        committed = sorted(name for name in os.listdir(CASES_DIRECTORY) if name.endswith(".hex"))
        problems = [f"missing {name}" for name in fresh if name not in committed]
        problems += [f"not generated {name}" for name in committed if name not in fresh]
        for name in fresh:
            if name in committed and not filecmp.cmp(os.path.join(scratch, name),
                                                     os.path.join(CASES_DIRECTORY, name), shallow=False):
                problems.append(f"differs {name}")
    problems += replay(CASES_DIRECTORY, cells_per_tile)
    for problem in problems:
        print(problem)
    print(f"gen_cases check: {len(fresh)} files, {len(problems)} problems")
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="regenerate in a scratch folder and compare")
    parser.add_argument("--cells-per-tile", type=int, default=package_cells_per_tile())
    parser.add_argument("--out", default=CASES_DIRECTORY)
    parser.add_argument("--drain", action="store_true", help="compare the lane read orders in the switch model")
    arguments = parser.parse_args()
    if arguments.check:
        return 0 if check(arguments.cells_per_tile) else 1
    if arguments.drain:
        print_drains(arguments.cells_per_tile)
        return 0
    generate(arguments.out, arguments.cells_per_tile)
    return 0


if __name__ == "__main__":
    sys.exit(main())
