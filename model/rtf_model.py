"""Event-level reference model of the Cobia-RTF track finder."""

import argparse
import math
import sys

LAYERS = 8
LANES = 4
LANE_DEPTH = 256
TILE_COLS = 4
GRID_COLS = 16
SUM_MAX = 0xFFFF
PHI_MAX = 0x3FFF

WEIGHT = (
    255, 253, 247, 238, 225, 210, 192, 174, 155, 135, 117, 99, 83, 68, 55, 44,
    35, 27, 20, 15, 11, 8, 6, 4, 3, 2, 1, 1, 1, 0, 0, 0,
)

# STUB WORD
FLAG_LAST = 1 << 23
FLAG_EMPTY = 1 << 22
FLAG_BAD = 1 << 21

# TRACK WORD
WORD_TRUNCATED = 1 << 61
WORD_EMPTY = 1 << 62

# NODES AND ADDRESSES
NODE_TOP = 8
NODE_ALL_TILES = 15
TILE_NODES = 8
ADDR_A = 0x10
ADDR_S = 0x18
ADDR_SCALE = 0x20
ADDR_P = 0x28
ADDR_THRESHOLD = 0x29
ADDR_WIN_LO = 0x08
ADDR_WIN_HI = 0x0C
ADDR_EVENTS = 0x40
ADDR_BAD_STUBS = 0x41
ADDR_TRUNCATED = 0x42
ADDR_UNMATCHED = 0x43


def weight_table():
    return tuple(math.floor(255 * math.exp(-k * k / 128) + 0.5) for k in range(32))


assert weight_table() == WEIGHT


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def stub_word(phi, layer, last=False, empty=False, bad=False, spare=0):
    word = (phi & PHI_MAX) | (layer & 7) << 14 | (spare & 0xF) << 17
    if last:
        word |= FLAG_LAST
    if empty:
        word |= FLAG_EMPTY
    if bad:
        word |= FLAG_BAD
    return word


def decode_stub(word):
    return word & PHI_MAX, (word >> 14) & 7


class Geometry:
    def __init__(self, cells_per_tile=32):
        if cells_per_tile not in (24, 28, 32, 36, 40):
            raise ValueError(f"CELLS_PER_TILE {cells_per_tile} not in 24..40 step 4")
        self.cells_per_tile = cells_per_tile
        self.tile_rows = cells_per_tile // 4
        self.grid_rows = 2 * self.tile_rows
        self.max_peaks_per_tile = 2 * ((self.tile_rows + 1) // 2)

    def tile_of(self, column, row):
        return column // TILE_COLS, row // self.tile_rows

    def node_of(self, column, row):
        tile_col, tile_row = self.tile_of(column, row)
        return 4 * tile_row + tile_col


class TileRegisters:
    def __init__(self):
        self.a = [0] * LAYERS
        self.s = [0] * LAYERS
        self.scale = [0] * LAYERS
        self.p = 0
        self.threshold = 0xFFFF

    def write(self, address, data):
        if ADDR_A <= address < ADDR_A + LAYERS:
            self.a[address - ADDR_A] = signed(data, 16)
        elif ADDR_S <= address < ADDR_S + LAYERS:
            self.s[address - ADDR_S] = signed(data, 12)
        elif ADDR_SCALE <= address < ADDR_SCALE + LAYERS:
            self.scale[address - ADDR_SCALE] = data & 0xF
        elif address == ADDR_P:
            self.p = data & 0xFFF
        elif address == ADDR_THRESHOLD:
            self.threshold = data & 0xFFFF

    def read(self, address):
        if ADDR_A <= address < ADDR_A + LAYERS:
            return self.a[address - ADDR_A] & 0xFFFF
        if ADDR_S <= address < ADDR_S + LAYERS:
            return self.s[address - ADDR_S] & 0xFFF
        if ADDR_SCALE <= address < ADDR_SCALE + LAYERS:
            return self.scale[address - ADDR_SCALE]
        if address == ADDR_P:
            return self.p
        if address == ADDR_THRESHOLD:
            return self.threshold
        return 0


class TopRegisters:
    def __init__(self):
        self.win_lo = [0] * TILE_COLS
        self.win_hi = [PHI_MAX] * TILE_COLS

    def write(self, address, data):
        if ADDR_WIN_LO <= address < ADDR_WIN_LO + TILE_COLS:
            self.win_lo[address - ADDR_WIN_LO] = data & PHI_MAX
        elif ADDR_WIN_HI <= address < ADDR_WIN_HI + TILE_COLS:
            self.win_hi[address - ADDR_WIN_HI] = data & PHI_MAX

    def read(self, address):
        if ADDR_WIN_LO <= address < ADDR_WIN_LO + TILE_COLS:
            return self.win_lo[address - ADDR_WIN_LO]
        if ADDR_WIN_HI <= address < ADDR_WIN_HI + TILE_COLS:
            return self.win_hi[address - ADDR_WIN_HI]
        return 0


class Configuration:
    """One set of registers for the eight tile nodes and the top node."""

    def __init__(self):
        self.tiles = [TileRegisters() for _ in range(TILE_NODES)]
        self.top = TopRegisters()

    def write(self, node, address, data):
        if node == NODE_ALL_TILES:
            for tile in self.tiles:
                tile.write(address, data)
        elif node < TILE_NODES:
            self.tiles[node].write(address, data)
        elif node == NODE_TOP:
            self.top.write(address, data)

    def read(self, node, address):
        if node < TILE_NODES:
            return self.tiles[node].read(address)
        if node == NODE_TOP:
            return self.top.read(address)
        return 0

    def apply_words(self, words):
        for word in words:
            if word == 0:
                break
            if word >> 28 != 1:
                raise ValueError(f"configuration word {word:08x} is not a write")
            self.write((word >> 24) & 0xF, (word >> 16) & 0xFF, word & 0xFFFF)
        return self


def configuration_words(writes):
    words = [1 << 28 | (node & 0xF) << 24 | (address & 0xFF) << 16 | (data & 0xFFFF)
             for node, address, data in writes]
    return words + [0]


# LANE FILL

class LaneEvent:
    def __init__(self):
        self.stored = []
        self.stubs = 0
        self.bad = 0
        self.dropped = 0

    @property
    def truncated(self):
        return self.dropped > 0


def fill_lane(words):
    """Store one lane's event as the top's lane fill does."""
    lane = LaneEvent()
    for index, word in enumerate(words):
        last = bool(word & FLAG_LAST)
        if last != (index == len(words) - 1):
            raise ValueError("a lane event must end with exactly one last word")
        if word & FLAG_BAD:
            lane.bad += 1
            lane.stubs += 1
        elif word & FLAG_EMPTY:
            continue
        elif len(lane.stored) < LANE_DEPTH:
            lane.stubs += 1
            lane.stored.append(decode_stub(word))
        else:
            lane.stubs += 1
            lane.dropped += 1
    return lane


def split_lane_events(words):
    events = []
    current = []
    for word in words:
        current.append(word)
        if word & FLAG_LAST:
            events.append(current)
            current = []
    if current:
        raise ValueError("lane stream ends inside an event")
    return events


# ENGINE

class EventResult:
    def __init__(self):
        self.words = []
        self.peaks = []
        self.sums = None
        self.stubs = 0
        self.stored = 0
        self.bad = 0
        self.dropped = 0
        self.truncated = False
        self.unmatched = 0
        self.column_load = [0] * TILE_COLS


def interpolation_offset(difference, total):
    """round(64 * difference / total), ties away from zero."""
    magnitude = (128 * abs(difference) + total) // (2 * total)
    return -magnitude if difference < 0 else magnitude


def row_weights(phi, layer, row, columns, tile):
    """Weights of one stub in the given columns of one row of a tile."""
    base = phi - tile.a[layer] - row * tile.s[layer]
    shift = tile.scale[layer]
    weights = []
    for column in columns:
        k = abs(base - column * tile.p) >> shift
        weights.append(WEIGHT[k if k < 31 else 31])
    return weights


# NEIGHBOURS (column, row offsets), beaten strictly, then at least equalled
STRICT_NEIGHBOURS = ((0, -1), (-1, -1), (1, -1), (-1, 0))
LOOSE_NEIGHBOURS = ((1, 0), (-1, 1), (0, 1), (1, 1))


class Engine:
    def __init__(self, cells_per_tile=32):
        self.geometry = Geometry(cells_per_tile)

    def tile_registers(self, configuration, column, row):
        return configuration.tiles[self.geometry.node_of(column, row)]

    def accumulate(self, stubs, configuration):
        grid_rows = self.geometry.grid_rows
        sums = [[0] * GRID_COLS for _ in range(grid_rows)]
        column_load = [0] * TILE_COLS
        unmatched = 0
        top = configuration.top
        tiles = [[configuration.tiles[self.geometry.node_of(TILE_COLS * tile_col, row)] for row in range(grid_rows)]
                 for tile_col in range(TILE_COLS)]
        for phi, layer in stubs:
            wanted = [c for c in range(TILE_COLS) if top.win_lo[c] <= phi <= top.win_hi[c]]
            if not wanted:
                unmatched += 1
            for tile_col in wanted:
                column_load[tile_col] += 1
                first = TILE_COLS * tile_col
                columns = range(first, first + TILE_COLS)
                for row in range(grid_rows):
                    weights = row_weights(phi, layer, row, columns, tiles[tile_col][row])
                    line = sums[row]
                    for offset in range(TILE_COLS):
                        line[first + offset] += weights[offset]
        for row in sums:
            for column in range(GRID_COLS):
                row[column] = min(row[column], SUM_MAX)
        return sums, column_load, unmatched

    def value(self, sums, column, row):
        if 0 <= column < GRID_COLS and 0 <= row < self.geometry.grid_rows:
            return sums[row][column]
        return 0

    def is_peak(self, sums, column, row, threshold):
        centre = sums[row][column]
        if centre <= threshold:
            return False
        for dc, dr in STRICT_NEIGHBOURS:
            if not centre > self.value(sums, column + dc, row + dr):
                return False
        for dc, dr in LOOSE_NEIGHBOURS:
            if not centre >= self.value(sums, column + dc, row + dr):
                return False
        return True

    def find_peaks(self, sums, configuration):
        peaks = []
        for row in range(self.geometry.grid_rows):
            for column in range(GRID_COLS):
                threshold = self.tile_registers(configuration, column, row).threshold
                if self.is_peak(sums, column, row, threshold):
                    peaks.append((column, row))
        return peaks

    def neighbourhood(self, sums, column, row):
        """Nine sums in the order NW N NE W centre E SW S SE."""
        return [self.value(sums, column + dc, row + dr) for dr in (-1, 0, 1) for dc in (-1, 0, 1)]

    def track_word(self, sums, column, row, truncated):
        nw, n, ne, w, centre, e, sw, s, se = self.neighbourhood(sums, column, row)
        total = nw + n + ne + w + centre + e + sw + s + se
        dx = (ne + e + se) - (nw + w + sw)
        dy = (sw + s + se) - (nw + n + ne)
        word = centre
        word |= total << 16
        word |= (interpolation_offset(dx, total) & 0xFF) << 36
        word |= (interpolation_offset(dy, total) & 0xFF) << 44
        word |= column << 52
        word |= row << 56
        if truncated:
            word |= WORD_TRUNCATED
        return word

    def run_event(self, lane_words, configuration):
        """Process one event given each lane's words, last word included."""
        result = EventResult()
        stubs = []
        for words in lane_words:
            lane = fill_lane(words)
            stubs.extend(lane.stored)
            result.stubs += lane.stubs
            result.stored += len(lane.stored)
            result.bad += lane.bad
            result.dropped += lane.dropped
            result.truncated |= lane.truncated
        sums, result.column_load, result.unmatched = self.accumulate(stubs, configuration)
        result.sums = sums
        result.peaks = self.find_peaks(sums, configuration)
        words = [self.track_word(sums, column, row, result.truncated) for column, row in result.peaks]
        if not words:
            words = [WORD_EMPTY | (WORD_TRUNCATED if result.truncated else 0)]
        result.words = sorted(words)
        return result

    def run_stream(self, lane_streams, configuration):
        """Process whole lane streams, one list of words per lane."""
        per_lane = [split_lane_events(words) for words in lane_streams]
        counts = {len(events) for events in per_lane}
        if len(counts) != 1:
            raise ValueError("lanes carry different numbers of events")
        return [self.run_event([events[index] for events in per_lane], configuration)
                for index in range(counts.pop())]


def counter_registers(results):
    """The top's read-only counters after the given events, counted from reset."""
    def saturated(value):
        return min(value, 0xFFFF)
    return {
        ADDR_EVENTS: len(results) & 0xFFFF,
        ADDR_BAD_STUBS: saturated(sum(result.bad for result in results)),
        ADDR_TRUNCATED: saturated(sum(result.truncated for result in results)),
        ADDR_UNMATCHED: saturated(sum(result.unmatched for result in results)),
    }


# SWITCH TIMING

READ_ORDERS = ("bins", "bit-reversed", "rotated", "plain")
LIST_BINS = 16


def read_order(count, lane, order="bit-reversed"):
    """Addresses a lane reader visits, one per cycle; None is a skipped address."""
    if order == "plain" or count == 0:
        return list(range(count))
    if order == "rotated":
        start = lane * count // LANES
        return [(start + step) % count for step in range(count)]
    size = 1
    while size < count:
        size *= 2
    bits = size.bit_length() - 1
    addresses = []
    for step in range(size):
        address = int(format(step, f"0{bits}b")[::-1], 2) if bits else 0
        addresses.append(address if address < count else None)
    return addresses


class BinReader:
    """The lane reader of the design: one list per bin of 1,024 phi, and the positions of the bank sorted
    by bin visited in bit-reversed order, each giving the next stub of its bin. A bin read in one cycle
    waits one cycle for its next address."""

    def __init__(self, stubs, lane):
        self.lists = [[] for _ in range(LIST_BINS)]
        for stub in stubs:
            self.lists[stub[0] >> (PHI_MAX.bit_length() - 4)].append(stub)
        self.starts = []
        below = 0
        for stubs_in_bin in self.lists:
            self.starts.append(below)
            below += len(stubs_in_bin)
        self.positions = [position for position in read_order(len(stubs), lane) if position is not None]
        self.pointer = 0
        self.busy = None

    def pending(self):
        return self.pointer < len(self.positions)

    def read(self):
        if not self.pending():
            self.busy = None
            return None
        position = self.positions[self.pointer]
        k = max(k for k in range(LIST_BINS) if self.starts[k] <= position)
        if k == self.busy:
            self.busy = None
            return None
        self.pointer += 1
        self.busy = k
        return self.lists[k].pop()

    def idle(self):
        self.busy = None


def drain_cycles(lane_stubs, top, order="bins", queue_depth=4):
    """Cycles from the first SRAM read until the last stub is in a column output register.

    Each lane runs a read, read-data and head stage that stall together, writes a stub into
    every wanted queue at once when all have room, and each column takes one stub a cycle
    by round robin over the lanes. A stub written into an empty queue can leave in the same
    cycle, which stands for the bypass.
    """
    if order == "bins":
        readers = [BinReader(stubs, lane) for lane, stubs in enumerate(lane_stubs)]
        sequences = [[] for _ in range(LANES)]
    else:
        readers = None
        sequences = [[stubs[address] if address is not None else None
                      for address in read_order(len(stubs), lane, order)]
                     for lane, stubs in enumerate(lane_stubs)]
    pointer = [0] * LANES
    inflight = [None] * LANES
    read_data = [None] * LANES
    head = [None] * LANES
    queues = [[[] for _ in range(TILE_COLS)] for _ in range(LANES)]
    last_grant = [LANES - 1] * TILE_COLS
    cycle = 0
    last_output = -1

    def busy():
        return any(pointer[lane] < len(sequences[lane]) or (readers and readers[lane].pending())
                   or inflight[lane] or read_data[lane] or head[lane]
                   or any(queues[lane]) for lane in range(LANES))

    while busy():
        occupancy = [[len(queue) for queue in lane_queues] for lane_queues in queues]
        for lane in range(LANES):
            if head[lane] is None:
                continue
            phi = head[lane][0]
            wanted = [c for c in range(TILE_COLS) if top.win_lo[c] <= phi <= top.win_hi[c]]
            if all(occupancy[lane][c] < queue_depth for c in wanted):
                for c in wanted:
                    queues[lane][c].append(head[lane])
                head[lane] = None

        for column in range(TILE_COLS):
            for step in range(1, LANES + 1):
                lane = (last_grant[column] + step) % LANES
                if queues[lane][column]:
                    queues[lane][column].pop(0)
                    last_grant[column] = lane
                    last_output = cycle
                    break

        for lane in range(LANES):
            if head[lane] is not None:
                if readers:
                    readers[lane].idle()
                continue
            head[lane] = read_data[lane]
            read_data[lane] = inflight[lane]
            inflight[lane] = None
            if readers:
                inflight[lane] = readers[lane].read()
            elif pointer[lane] < len(sequences[lane]):
                inflight[lane] = sequences[lane][pointer[lane]]
                pointer[lane] += 1
        cycle += 1
    return last_output + 1


def unpack_track_word(word):
    return {
        "centre": word & 0xFFFF,
        "total": (word >> 16) & 0xFFFFF,
        "phi_offset": signed(word >> 36, 8),
        "curvature_offset": signed(word >> 44, 8),
        "column": (word >> 52) & 0xF,
        "row": (word >> 56) & 0x1F,
        "truncated": (word >> 61) & 1,
        "empty": (word >> 62) & 1,
    }


# SELF-TEST

class SelfTest:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def expect(self, name, observed, expected):
        self.checks += 1
        if observed != expected:
            self.failures += 1
            print(f"FAIL {name}: observed {observed!r}, expected {expected!r}")
        else:
            print(f"ok   {name}")


def line_configuration(scale=4, threshold=0):
    """A=0, S=0, P=100: the intercept of every row in column C is 100*C."""
    configuration = Configuration()
    for layer in range(LAYERS):
        configuration.write(NODE_ALL_TILES, ADDR_SCALE + layer, scale)
    configuration.write(NODE_ALL_TILES, ADDR_P, 100)
    configuration.write(NODE_ALL_TILES, ADDR_THRESHOLD, threshold)
    return configuration


def one_lane_event(stubs):
    words = [stub_word(phi, layer) for phi, layer in stubs]
    words[-1] |= FLAG_LAST
    empty = [stub_word(0, 0, last=True, empty=True)]
    return [words, empty, empty, empty]


def grid_with(engine, cells):
    sums = [[0] * GRID_COLS for _ in range(engine.geometry.grid_rows)]
    for (column, row), value in cells.items():
        sums[row][column] = value
    return sums


def run_self_test(cells_per_tile):
    test = SelfTest()
    engine = Engine(cells_per_tile)
    rows = engine.geometry.grid_rows

    # weight table
    test.expect("weight table from formula", weight_table(), WEIGHT)

    # single stub
    configuration = line_configuration()
    result = engine.run_event(one_lane_event([(1000, 2)]), configuration)
    test.expect("single stub column profile", result.sums[3][6:15], [2, 20, 83, 192, 255, 192, 83, 20, 2])
    test.expect("single stub same in every row", {tuple(row) for row in result.sums} == {tuple(result.sums[0])}, True)
    test.expect("plateau peak is the north cell", result.peaks, [(10, 0)])
    fields = unpack_track_word(result.words[0])
    test.expect("single stub total", fields["total"], 255 + 4 * 192 + 255)
    test.expect("single stub phi offset", fields["phi_offset"], 0)
    test.expect("single stub curvature offset", fields["curvature_offset"], 32)
    expected_word = 255 | 1278 << 16 | 0 << 36 | 32 << 44 | 10 << 52 | 0 << 56
    test.expect("single stub word", result.words, [expected_word])

    # magnitude before shift
    tile = configuration.tiles[0]
    test.expect("negative distance uses magnitude", row_weights(83, 0, 0, [1], tile), [WEIGHT[1]])
    test.expect("positive distance", row_weights(117, 0, 0, [0], tile), [WEIGHT[7]])

    # signed registers
    signed_configuration = Configuration()
    signed_configuration.write(3, ADDR_A + 1, 0xFF38)
    signed_configuration.write(3, ADDR_S + 1, 0xFFFF)
    test.expect("A is 16-bit two's complement", signed_configuration.tiles[3].a[1], -200)
    test.expect("S is 12-bit two's complement", signed_configuration.tiles[3].s[1], -1)
    test.expect("S reads back 12 bits", signed_configuration.read(3, ADDR_S + 1), 0xFFF)
    test.expect("other tiles untouched", signed_configuration.tiles[2].a[1], 0)
    test.expect("unused address reads 0", signed_configuration.read(3, 0x30), 0)

    # saturation
    lanes = one_lane_event([(1000, 5)] * 200)
    lanes[1] = one_lane_event([(1000, 6)] * 60)[0]
    result = engine.run_event(lanes, configuration)
    test.expect("sum saturates at 65535", result.sums[0][10], SUM_MAX)
    test.expect("neighbour below saturation", result.sums[0][9], 260 * 192)
    result = engine.run_event(one_lane_event([(1000, 5)] * 256 + [(1000, 6)] * 10), configuration)
    test.expect("lane truncated past 256", (result.truncated, result.dropped, result.stored), (True, 10, 256))
    test.expect("truncated bit in word", unpack_track_word(result.words[0])["truncated"], 1)

    # equal neighbours
    centre = (5, 5)
    directions = {"N": (0, -1), "NW": (-1, -1), "NE": (1, -1), "W": (-1, 0),
                  "E": (1, 0), "SW": (-1, 1), "S": (0, 1), "SE": (1, 1)}
    for name, (dc, dr) in directions.items():
        neighbour = (centre[0] + dc, centre[1] + dr)
        sums = grid_with(engine, {centre: 100, neighbour: 100})
        winner = neighbour if name in ("N", "NW", "NE", "W") else centre
        test.expect(f"tie with {name} neighbour", engine.find_peaks(sums, line_configuration()), [winner])

    # grid edges and corners
    corners = [(0, 0), (GRID_COLS - 1, 0), (0, rows - 1), (GRID_COLS - 1, rows - 1)]
    sums = grid_with(engine, {cell: 40 for cell in corners})
    peaks = sorted(engine.find_peaks(sums, line_configuration()))
    test.expect("peaks in the four grid corners", peaks, sorted(corners))
    sums = grid_with(engine, {(GRID_COLS - 1, 3): 90, (GRID_COLS - 2, 3): 30, (GRID_COLS - 1, 4): 60})
    word = engine.track_word(sums, GRID_COLS - 1, 3, False)
    test.expect("east edge peak total", unpack_track_word(word)["total"], 180)
    test.expect("east edge peak phi offset", unpack_track_word(word)["phi_offset"], -11)
    test.expect("east edge peak curvature offset", unpack_track_word(word)["curvature_offset"], 21)

    # threshold
    sums = grid_with(engine, {(4, 4): 100})
    test.expect("sum equal to threshold is no peak", engine.find_peaks(sums, line_configuration(threshold=100)), [])
    test.expect("sum above threshold is a peak", engine.find_peaks(sums, line_configuration(threshold=99)), [(4, 4)])

    # rounding ties
    test.expect("tie +0.5 rounds up", interpolation_offset(1, 128), 1)
    test.expect("tie -0.5 rounds down", interpolation_offset(-1, 128), -1)
    test.expect("tie +1.5 rounds up", interpolation_offset(3, 128), 2)
    test.expect("tie -1.5 rounds down", interpolation_offset(-3, 128), -2)
    test.expect("below a tie", interpolation_offset(-1, 129), 0)
    test.expect("full range", (interpolation_offset(7, 7), interpolation_offset(-7, 7)), (64, -64))
    sums = grid_with(engine, {(8, 8): 100, (9, 8): 1, (8, 9): 27})
    fields = unpack_track_word(engine.track_word(sums, 8, 8, False))
    test.expect("word tie phi offset", (fields["total"], fields["phi_offset"]), (128, 1))
    test.expect("word curvature offset", fields["curvature_offset"], 14)
    sums = grid_with(engine, {(8, 8): 100, (7, 8): 1, (8, 7): 27})
    word = engine.track_word(sums, 8, 8, False)
    test.expect("word negative offsets", ((word >> 36) & 0xFF, (word >> 44) & 0xFF), (0xFF, 0xF2))

    # no peak
    result = engine.run_event(one_lane_event([(1000, 2)]), Configuration())
    test.expect("reset configuration gives one empty word", result.words, [WORD_EMPTY])
    empty_lanes = [[stub_word(0, 0, last=True, empty=True)]] * LANES
    result = engine.run_event(empty_lanes, configuration)
    test.expect("event without stubs gives one empty word", result.words, [WORD_EMPTY])

    # lane fill
    words = [stub_word(5, 1), stub_word(6, 1, bad=True), stub_word(0, 0, empty=True),
             stub_word(7, 2, spare=0xF), stub_word(9, 3, last=True, bad=True)]
    lane = fill_lane(words)
    test.expect("bad and empty words not stored", lane.stored, [(5, 1), (7, 2)])
    test.expect("bad words counted", lane.bad, 2)
    words = [stub_word(n, 0) for n in range(256)] + [stub_word(0, 0, last=True, empty=True)]
    test.expect("256 stubs and an empty last word fit", fill_lane(words).truncated, False)
    words = [stub_word(n, 0) for n in range(256)] + [stub_word(0, 0, last=True)]
    test.expect("a 257th stub in the last word truncates", fill_lane(words).truncated, True)

    # windows
    window_configuration = line_configuration()
    window_configuration.write(NODE_TOP, ADDR_WIN_LO + 1, 500)
    window_configuration.write(NODE_TOP, ADDR_WIN_HI + 1, 600)
    for column in (0, 2, 3):
        window_configuration.write(NODE_TOP, ADDR_WIN_LO + column, 601)
    stubs = [(499, 0), (500, 0), (600, 0), (601, 0), (PHI_MAX, 0)]
    _, load, unmatched = engine.accumulate(stubs, window_configuration)
    test.expect("inclusive windows", (load, unmatched), ([2, 2, 2, 2], 1))

    # counters
    results = [EventResult() for _ in range(0x10001)]
    results[0].bad = 40000
    results[1].bad = 40000
    results[2].truncated = True
    counters = counter_registers(results)
    test.expect("EVENTS wraps", counters[ADDR_EVENTS], 1)
    test.expect("BAD_STUBS saturates", counters[ADDR_BAD_STUBS], 0xFFFF)
    test.expect("TRUNCATED counts events", counters[ADDR_TRUNCATED], 1)

    print(f"self-test: {test.checks} checks, {test.failures} failed")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cells-per-tile", type=int, default=32)
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if run_self_test(arguments.cells_per_tile) else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
