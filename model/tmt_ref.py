#!/usr/bin/env python3
"""Mealworm-TMT reference model"""

import argparse
import dataclasses
import random
import sys
from fractions import Fraction

# Column register map
COLUMN_ID = 0x544D5401
COLUMN_ID_ADDRESS = 0x0000
COLUMN_STATUS_ADDRESS = 0x0004
COLUMN_PLL_CFG_ADDRESS = 0x0008
COLUMN_IRQ_STATUS_ADDRESS = 0x000C
COLUMN_IRQ_ENABLE_ADDRESS = 0x0010
TILE_WINDOW_BASE = 0x1000
TILE_WINDOW_SIZE = 0x200
PLL_CFG_RESET = 10
PLL_CFG_LEGAL = range(5, 11)

# Tile register map: address, name, writable bits, access
CTRL, STATUS, IRQ, IRQ_EN, PRODUCTS = 0x00, 0x01, 0x02, 0x03, 0x04
WR_BASE, WR_BOUND0, WR_STRIDE0 = 0x08, 0x09, 0x0D
RD_A_BASE, RD_W_BASE, RD_BOUND1, RD_A_STRIDE1, RD_W_STRIDE1 = 0x11, 0x12, 0x13, 0x16, 0x19
RQ_SCALE, RQ_SHIFT, RES_BASE, RES_STRIDE = 0x1C, 0x1D, 0x1E, 0x1F

TILE_REGISTERS = {
    CTRL: ("CTRL", 0x3, "ctrl"),
    STATUS: ("STATUS", 0x7F, "ro"),
    IRQ: ("IRQ", 0x7, "w1c"),
    IRQ_EN: ("IRQ_EN", 0x7, "rw"),
    PRODUCTS: ("PRODUCTS", 0xFFFF, "ro"),
    WR_BASE: ("WR_BASE", 0x1FF, "rw"),
    RD_A_BASE: ("RD_A_BASE", 0xFF, "rw"),
    RD_W_BASE: ("RD_W_BASE", 0xFF, "rw"),
    RQ_SCALE: ("RQ_SCALE", 0xFFFF, "rw"),
    RQ_SHIFT: ("RQ_SHIFT", 0x3F, "rw"),
    RES_BASE: ("RES_BASE", 0xFF, "rw"),
    RES_STRIDE: ("RES_STRIDE", 0xFF, "rw"),
}
for _level in range(4):
    TILE_REGISTERS[WR_BOUND0 + _level] = (f"WR_BOUND{_level}", 0x3FF, "rw")
    TILE_REGISTERS[WR_STRIDE0 + _level] = (f"WR_STRIDE{_level}", 0x1FF, "rw")
for _level in range(3):
    TILE_REGISTERS[RD_BOUND1 + _level] = (f"RD_BOUND{_level + 1}", 0x1FF, "rw")
    TILE_REGISTERS[RD_A_STRIDE1 + _level] = (f"RD_A_STRIDE{_level + 1}", 0xFF, "rw")
    TILE_REGISTERS[RD_W_STRIDE1 + _level] = (f"RD_W_STRIDE{_level + 1}", 0xFF, "rw")
CONFIG_ADDRESSES = range(0x08, 0x20)

# Tile geometry
ROWS = 256
WORD_BITS = 64
MACS_PER_STEP = 16
PEAK_MACS = 16
CREDIT_CYCLES = 4


class ModelError(Exception):
    """A configuration whose outcome the specification leaves to timing or to old memory contents."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def byte_of(word, index):
    return signed(word >> (8 * index), 8)


@dataclasses.dataclass
class TileConfig:
    wr_base: int = 0
    wr_bound: tuple = (1, 1, 1, 1)
    wr_stride: tuple = (0, 0, 0, 0)
    rd_a_base: int = 0
    rd_w_base: int = 0
    rd_bound: tuple = (1, 1, 1)
    rd_a_stride: tuple = (0, 0, 0)
    rd_w_stride: tuple = (0, 0, 0)
    rq_scale: int = 1
    rq_shift: int = 0
    res_base: int = 0
    res_stride: int = 1

    def registers(self):
        """Register values at addresses 0x08..0x1F, as software writes them."""
        values = {WR_BASE: self.wr_base, RD_A_BASE: self.rd_a_base, RD_W_BASE: self.rd_w_base,
                  RQ_SCALE: self.rq_scale, RQ_SHIFT: self.rq_shift, RES_BASE: self.res_base, RES_STRIDE: self.res_stride}
        for level in range(4):
            values[WR_BOUND0 + level] = self.wr_bound[level]
            values[WR_STRIDE0 + level] = self.wr_stride[level]
        for level in range(3):
            values[RD_BOUND1 + level] = self.rd_bound[level]
            values[RD_A_STRIDE1 + level] = self.rd_a_stride[level]
            values[RD_W_STRIDE1 + level] = self.rd_w_stride[level]
        return {address: values[address] for address in CONFIG_ADDRESSES}

    @classmethod
    def from_registers(cls, values):
        """The configuration that the registers hold, each field cut to its own width."""
        field = {address: values.get(address, 0) & TILE_REGISTERS[address][1] for address in CONFIG_ADDRESSES}
        return cls(field[WR_BASE], tuple(field[WR_BOUND0 + level] for level in range(4)),
                   tuple(field[WR_STRIDE0 + level] for level in range(4)), field[RD_A_BASE], field[RD_W_BASE],
                   tuple(field[RD_BOUND1 + level] for level in range(3)),
                   tuple(field[RD_A_STRIDE1 + level] for level in range(3)),
                   tuple(field[RD_W_STRIDE1 + level] for level in range(3)),
                   field[RQ_SCALE], field[RQ_SHIFT], field[RES_BASE], field[RES_STRIDE])

    def arm_error(self):
        """Why CTRL.ARM refuses this configuration, or None when it is legal."""
        if not all(1 <= bound <= 512 for bound in self.wr_bound):
            return "a write bound is outside 1..512"
        if all(bound % 2 for bound in self.wr_bound):
            return "no write bound is even, so the fill is not whole 256-bit beats"
        if not all(1 <= bound <= 256 for bound in self.rd_bound):
            return "a read bound is outside 1..256"
        if self.rd_bound[1] % 4:
            return "RD_BOUND2 is not a multiple of 4"
        if (self.rd_bound[1] * self.rd_bound[2]) % 8:
            return "RD_BOUND2 * RD_BOUND3 is not a multiple of 8"
        if self.rq_shift > 47:
            return "RQ_SHIFT is over 47"
        return None

    @property
    def fill_beats(self):
        return self.wr_bound[0] * self.wr_bound[1] * self.wr_bound[2] * self.wr_bound[3]

    @property
    def pairs(self):
        return self.rd_bound[1] * self.rd_bound[2] // 4

    @property
    def macs(self):
        return 2 * MACS_PER_STEP * self.rd_bound[0] * self.rd_bound[1] * self.rd_bound[2]


# Write nest
def fill_addresses(config):
    """Link-beat addresses of one pass of the write nest, level 0 innermost."""
    addresses = []
    for i3 in range(config.wr_bound[3]):
        for i2 in range(config.wr_bound[2]):
            for i1 in range(config.wr_bound[1]):
                for i0 in range(config.wr_bound[0]):
                    offset = (i0 * config.wr_stride[0] + i1 * config.wr_stride[1]
                              + i2 * config.wr_stride[2] + i3 * config.wr_stride[3])
                    addresses.append((config.wr_base + offset) % 512)
    return addresses


def load_fill(config, link_beats):
    """Bank contents after a fill, and whether IRQ.fill_err is raised."""
    nest = fill_addresses(config)
    memory = {}
    for index, beat in enumerate(link_beats):
        address = nest[index % len(nest)]
        pair, row = address >> 8, address & 0xFF
        memory[2 * pair, row] = beat & ((1 << WORD_BITS) - 1)
        memory[2 * pair + 1, row] = beat >> WORD_BITS
    return memory, len(link_beats) != len(nest)


# Read walk, crossbar and MAC columns
def read_walk(config):
    """Each output block's (i2, i3) and its steps' (act_row, wgt_row), level 1 innermost of the programmable levels."""
    for i3 in range(config.rd_bound[2]):
        for i2 in range(config.rd_bound[1]):
            steps = []
            for i1 in range(config.rd_bound[0]):
                act = config.rd_a_base + i1 * config.rd_a_stride[0] + i2 * config.rd_a_stride[1] + i3 * config.rd_a_stride[2]
                wgt = config.rd_w_base + i1 * config.rd_w_stride[0] + i2 * config.rd_w_stride[1] + i3 * config.rd_w_stride[2]
                steps.append((act % ROWS, wgt % ROWS))
            yield i2, i3, steps


def result_rows(config):
    return [(config.res_base + pair * config.res_stride) % ROWS for pair in range(config.pairs)]


def accumulate(words, accumulators):
    """One address pair, both presentations: column q = 2r + c takes bank r against bank 2 + c."""
    for half in range(2):
        for q in range(4):
            row_bank, column_bank = q >> 1, 2 + (q & 1)
            total = accumulators[q]
            for lane in range(4):
                index = 4 * half + lane
                total += byte_of(words[row_bank], index) * byte_of(words[column_bank], index)
            accumulators[q] = signed(total, 32)


def compute(config, memory):
    """INT32 results of every output block, in the order the requantizer takes them."""
    written_results = set(result_rows(config))
    blocks = []
    for i2, i3, steps in read_walk(config):
        accumulators = [0, 0, 0, 0]
        for act, wgt in steps:
            # A read after a result write to its row would see the new word, so such layouts depend on timing.
            if act in written_results:
                raise ModelError(f"activation row {act} is also a result row")
            try:
                words = [memory[0, act], memory[1, act], memory[2, wgt], memory[3, wgt]]
            except KeyError as missing:
                raise ModelError(f"row {missing} is read but not written by this fill") from None
            accumulate(words, accumulators)
        blocks.append((i2, i3, accumulators))
    return blocks


# Requantizer
def requantize(value, scale, shift):
    product = signed(value * scale, 48)
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return max(-128, min(127, (product + rounding) >> shift))


# Packer and scatter
def scatter(config, blocks, memory):
    """Pack the requantized results into word pairs and write them to banks 0 and 1; return the pairs in order."""
    lanes = [[0] * 8, [0] * 8]
    pairs = []
    for i2, i3, results in blocks:
        for q in range(4):
            lane, column = q >> 1, 2 * i2 + (q & 1)
            lanes[lane][column % 8] = requantize(results[q], config.rq_scale, config.rq_shift) & 0xFF
        if i2 % 4 == 3:
            words = [sum(byte << (8 * index) for index, byte in enumerate(lane)) for lane in lanes]
            row = (config.res_base + len(pairs) * config.res_stride) % ROWS
            memory[0, row], memory[1, row] = words
            pairs.append((row, words))
    return pairs


# Drain
def drain(config, memory):
    words = []
    for row in result_rows(config):
        words += [memory[0, row], memory[1, row]]
    return words


@dataclasses.dataclass
class ProductResult:
    words: list
    fill_err: bool
    pairs: list


def run_product(config, link_beats):
    """The drain packet of one product, from its armed configuration and fill."""
    error = config.arm_error()
    if error:
        raise ModelError(f"ARM refuses this configuration: {error}")
    memory, fill_err = load_fill(config, link_beats)
    pairs = scatter(config, compute(config, memory), memory)
    return ProductResult(drain(config, memory), fill_err, pairs)


def product_cycles(config):
    """Cycles of compute when nothing else contends: read steps, credit stalls and one stall per result pair."""
    block = max(2 * config.rd_bound[0], CREDIT_CYCLES)
    return block * config.rd_bound[1] * config.rd_bound[2] + config.pairs


# Column framing
def axis_beats_from_link(link_beats):
    """256-bit ingress beats, the first link beat in tdata[127:0]."""
    if len(link_beats) % 2:
        raise ModelError("a fill of an odd number of link beats is not whole 256-bit beats")
    return [link_beats[index] | link_beats[index + 1] << 128 for index in range(0, len(link_beats), 2)]


def link_from_axis_beats(beats):
    mask = (1 << 128) - 1
    return [half for beat in beats for half in (beat & mask, beat >> 128)]


def axis_beats_from_words(words):
    """256-bit egress beats, word 4k+m in tdata[64m+63:64m]."""
    if len(words) % 4:
        raise ModelError("a drain packet that is not whole 256-bit beats")
    return [sum(words[index + lane] << (64 * lane) for lane in range(4)) for index in range(0, len(words), 4)]


@dataclasses.dataclass
class StreamBeat:
    """One AXI4-Stream beat: tdest on the ingress, tid and tuser on the egress."""
    data: int
    last: bool
    tile: int
    user: bool = False


def ingress_packet(tile, link_beats):
    beats = axis_beats_from_link(link_beats)
    return [StreamBeat(data, index == len(beats) - 1, tile) for index, data in enumerate(beats)]


def egress_packet(tile, words):
    beats = axis_beats_from_words(words)
    return [StreamBeat(data, index == len(beats) - 1, tile) for index, data in enumerate(beats)]


def terminating_beat(tile):
    """The beat that ends an egress packet cut by a core reset or a loss of lock."""
    return StreamBeat(0, True, tile, True)


def relock_ingress(beats, taken):
    """Split an ingress stream at a relock that closes the port after the first `taken` beats.

    Returns the beats taken before the relock, whose fill the relock's reset clears, the rest of the packet under
    way, which the column takes and drops after the release up to and including its tlast, and the beats that
    then pass as usual. The port closes in or between packets alike, so a relock at a packet boundary drops
    nothing.
    """
    before, after = beats[:taken], beats[taken:]
    if not before or before[-1].last:
        return before, [], after
    ends = [index for index, beat in enumerate(after) if beat.last]
    cut = ends[0] + 1 if ends else len(after)
    return before, after[:cut], after[cut:]


def tile_address(tile, register):
    return TILE_WINDOW_BASE + tile * TILE_WINDOW_SIZE + 4 * register


def column_decode(address):
    """('column', name), ('tile', tile, register) or None for an unmapped byte address."""
    address &= 0xFFFC
    names = {COLUMN_ID_ADDRESS: "ID", COLUMN_STATUS_ADDRESS: "STATUS", COLUMN_PLL_CFG_ADDRESS: "PLL_CFG",
             COLUMN_IRQ_STATUS_ADDRESS: "IRQ_STATUS", COLUMN_IRQ_ENABLE_ADDRESS: "IRQ_ENABLE"}
    if address in names:
        return ("column", names[address])
    if TILE_WINDOW_BASE <= address < TILE_WINDOW_BASE + 8 * TILE_WINDOW_SIZE:
        return ("tile", (address >> 9) & 7, (address >> 2) & 0x7F)
    return None


def tile_register_answer(register, write):
    """Whether the tile answers cfg_err for a write or a read of this register."""
    entry = TILE_REGISTERS.get(register)
    if entry is None:
        return "error"
    if write and entry[2] == "ro":
        return "error"
    return "ok"


# Matrix layouts
@dataclasses.dataclass
class Layout:
    """Placement of A (M x K, row pairs) in banks 0/1 and of B (K x N, column pairs, K-major) in banks 2/3."""
    kind: str = "linear"
    a_base: int | None = None
    b_base: int = 0
    pitch: int | None = None
    res_base: int | None = None
    res_stride: int = 1


def matmul_config(m, k, n, layout, scale, shift):
    """The configuration and the row of every A and B word pair for C = A x B."""
    if m % 2 or k % 8 or n % 8:
        raise ModelError("M must be even and K, N multiples of 8")
    slices, row_pairs, column_pairs = k // 8, m // 2, n // 2
    pitch = layout.pitch or slices
    a_rows, b_rows = row_pairs * pitch, column_pairs * pitch
    a_base = (ROWS - a_rows) % ROWS if layout.a_base is None else layout.a_base
    res_base = 0 if layout.res_base is None else layout.res_base
    config = TileConfig(rd_a_base=a_base, rd_w_base=layout.b_base, rd_bound=(slices, column_pairs, row_pairs),
                        rd_a_stride=(1, 0, pitch % ROWS), rd_w_stride=(1, pitch % ROWS, 0),
                        rq_scale=scale, rq_shift=shift, res_base=res_base, res_stride=layout.res_stride)
    a_start, b_start = a_base, 256 + layout.b_base
    if layout.kind == "linear":
        # A ends where B starts, so one level walks both
        if pitch != slices or (a_start + a_rows) % 512 != b_start % 512:
            raise ModelError("a linear layout needs A to end where B starts")
        config.wr_base, config.wr_bound, config.wr_stride = a_start, (a_rows + b_rows, 1, 1, 1), (1, 0, 0, 0)
    elif layout.kind == "wrapped":
        # B first, wrapping from address 511 to 0 into A
        if pitch != slices or (b_start + b_rows) % 512 != a_start:
            raise ModelError("a wrapped layout needs B to end where A starts")
        config.wr_base, config.wr_bound, config.wr_stride = b_start, (slices, row_pairs + column_pairs, 1, 1), (1, slices, 0, 0)
    elif layout.kind in ("pitched2", "pitched3"):
        # one row pair per pitch, A and B the same size; level 2 or 3 jumps from A to B
        if row_pairs != column_pairs:
            raise ModelError("a pitched layout needs M = N")
        jump = (b_start - a_start) % 512
        if layout.kind == "pitched2":
            config.wr_bound, config.wr_stride = (slices, row_pairs, 2, 1), (1, pitch, jump, 0)
        else:
            config.wr_bound, config.wr_stride = (slices, row_pairs, 1, 2), (1, pitch, 0, jump)
        config.wr_base = a_start
    else:
        raise ModelError(f"unknown layout {layout.kind}")
    return config


def word_of(values):
    return sum((value & 0xFF) << (8 * index) for index, value in enumerate(values))


def matmul_fill(config, a, b):
    """Link beats for C = A x B in the order the write nest walks, from the layout that config reads."""
    slices, column_pairs, row_pairs = config.rd_bound
    pitch = config.rd_a_stride[2]
    content = {}
    for pair in range(row_pairs):
        for piece in range(slices):
            address = (config.rd_a_base + pair * pitch + piece) % ROWS
            lo = word_of(a[2 * pair][8 * piece:8 * piece + 8])
            hi = word_of(a[2 * pair + 1][8 * piece:8 * piece + 8])
            content[address] = lo | hi << 64
    for pair in range(column_pairs):
        for piece in range(slices):
            address = 256 + (config.rd_w_base + pair * config.rd_w_stride[1] + piece) % ROWS
            lo = word_of([b[8 * piece + index][2 * pair] for index in range(8)])
            hi = word_of([b[8 * piece + index][2 * pair + 1] for index in range(8)])
            content[address] = lo | hi << 64
    nest = fill_addresses(config)
    if sorted(nest) != sorted(content):
        raise ModelError("the write nest does not cover exactly the A and B words")
    return [content[address] for address in nest]


def matrix_from_drain(config, words):
    """C rows and columns from a drain packet of the usual result layout (pair w = row pair, word column)."""
    slices, column_pairs, row_pairs = config.rd_bound
    groups = column_pairs // 4
    c = [[0] * (2 * column_pairs) for _ in range(2 * row_pairs)]
    for pair in range(config.pairs):
        row_pair, group = divmod(pair, groups)
        for bank in range(2):
            word = words[2 * pair + bank]
            for index in range(8):
                c[2 * row_pair + bank][8 * group + index] = byte_of(word, index)
    return c


# Self-test
def plain_requantize(value, scale, shift):
    """Round half up and saturate, from exact fractions."""
    exact = Fraction(value * scale, 1 << shift)
    rounded = (exact + Fraction(1, 2)).__floor__() if shift else int(exact)
    return max(-128, min(127, rounded))


def plain_matmul(a, b, scale, shift):
    m, k, n = len(a), len(b), len(b[0])
    return [[plain_requantize(sum(a[i][x] * b[x][j] for x in range(k)), scale, shift) for j in range(n)] for i in range(m)]


def random_matrix(generator, rows, columns):
    return [[generator.randint(-128, 127) for _ in range(columns)] for _ in range(rows)]


SELF_TEST_SHAPES = [
    # (M, K, N, layout, scale, shift)
    (32, 64, 64, Layout("linear"), 300, 17),
    (4, 8, 8, Layout("linear"), 1, 6),
    (8, 16, 16, Layout("linear", res_base=40, res_stride=3), 1, 0),
    (16, 32, 16, Layout("pitched2", a_base=10, b_base=7, pitch=5, res_base=120, res_stride=2), 0x7FFF, 20),
    (16, 32, 16, Layout("pitched3", a_base=200, b_base=100, pitch=6, res_base=1, res_stride=1), 1, 1),
    (16, 32, 16, Layout("wrapped", a_base=0, b_base=224, res_base=64), 0xFFFF, 24),
    (6, 16, 16, Layout("linear"), 5, 3),
    (4, 512, 8, Layout("linear"), 3, 12),
]


def self_test(corrupt):
    generator = random.Random(1)
    failures = 0

    # requantizer corners against exact arithmetic
    corners = [(0, 1, 0), (1, 1, 1), (-1, 1, 1), (3, 1, 1), (-3, 1, 1), (-5, 1, 2), (127, 1, 0), (128, 1, 0),
               (-129, 1, 0), (2**31 - 1, 0xFFFF, 47), (-2**31, 0xFFFF, 47), (-2**31, 0xFFFF, 40), (2**25, 0xFFFF, 0)]
    corners += [(generator.randint(-2**26, 2**26), generator.randint(0, 0xFFFF), generator.randint(0, 47)) for _ in range(2000)]
    for value, scale, shift in corners:
        if requantize(value, scale, shift) != plain_requantize(value, scale, shift):
            print(f"FAIL requantize({value}, {scale}, {shift})")
            failures += 1
    print(f"requantizer: {len(corners)} values checked")

    # accumulator wrap
    if signed(2**31 - 1 + 1, 32) != -2**31 or signed(-2**31 - 1, 32) != 2**31 - 1:
        print("FAIL INT32 wrap")
        failures += 1

    # products against plain matrix arithmetic
    for m, k, n, layout, scale, shift in SELF_TEST_SHAPES:
        config = matmul_config(m, k, n, layout, scale, shift)
        a, b = random_matrix(generator, m, k), random_matrix(generator, k, n)
        beats = matmul_fill(config, a, b)
        result = run_product(config, beats)
        expected = plain_matmul(a, b, scale, shift)
        if corrupt and (m, k, n) == SELF_TEST_SHAPES[0][:3]:
            expected[0][0] = expected[0][0] + 1 if expected[0][0] < 127 else 0
        got = matrix_from_drain(config, result.words)
        wrong = sum(got[i][j] != expected[i][j] for i in range(m) for j in range(n))
        cycles = product_cycles(config)
        state = "ok" if not wrong and not result.fill_err else f"FAIL ({wrong} outputs differ)"
        print(f"{m}x{k}x{n} {layout.kind}: {len(beats)} link beats, {len(result.words)} words, "
              f"{cycles} cycles, {1000 * config.macs // (PEAK_MACS * cycles)} permille: {state}")
        failures += state != "ok"

    # framing round trip
    beats = [generator.getrandbits(128) for _ in range(8)]
    packet = ingress_packet(5, beats)
    if link_from_axis_beats([beat.data for beat in packet]) != beats or [beat.last for beat in packet] != [False] * 3 + [True]:
        print("FAIL ingress framing")
        failures += 1
    words = [generator.getrandbits(64) for _ in range(8)]
    packet = egress_packet(3, words)
    if packet[1].data & ((1 << 64) - 1) != words[4] or packet[0].data >> 192 != words[3] or not packet[1].last:
        print("FAIL egress framing")
        failures += 1

    # ingress at a relock
    first = ingress_packet(6, [generator.getrandbits(128) for _ in range(8)])
    second = ingress_packet(1, [generator.getrandbits(128) for _ in range(6)])
    stream = first + second
    cases = [(2, (2, 2, 3)), (4, (4, 0, 3)), (0, (0, 0, 7)), (5, (5, 2, 0)), (6, (6, 1, 0)), (7, (7, 0, 0))]
    for taken, sizes in cases:
        parts = relock_ingress(stream, taken)
        if tuple(len(part) for part in parts) != sizes or sum(parts, []) != stream:
            print(f"FAIL relock after {taken} beats: {[len(part) for part in parts]}, expected {list(sizes)}")
            failures += 1
    if relock_ingress(stream, 1)[2] != second:
        print("FAIL relock: the packet after the cut one does not pass whole")
        failures += 1
    print(f"relock ingress: {len(cases) + 1} cuts checked")

    # ARM legality
    legal = matmul_config(32, 64, 64, Layout("linear"), 1, 0)
    illegal = [dataclasses.replace(legal, wr_bound=(0, 1, 1, 1)), dataclasses.replace(legal, wr_bound=(3, 5, 1, 1)),
               dataclasses.replace(legal, rd_bound=(8, 6, 16)), dataclasses.replace(legal, rd_bound=(8, 4, 1)),
               dataclasses.replace(legal, rq_shift=48), dataclasses.replace(legal, rd_bound=(257, 4, 2))]
    if legal.arm_error() or not all(config.arm_error() for config in illegal):
        print("FAIL ARM legality")
        failures += 1

    print("SELF-TEST PASS" if not failures else f"SELF-TEST FAIL ({failures})")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Mealworm-TMT reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against plain matrix arithmetic")
    parser.add_argument("--corrupt", action="store_true", help="change one expected value, so that the self-test must fail")
    options = parser.parse_args()
    if options.self_test:
        return self_test(options.corrupt)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
