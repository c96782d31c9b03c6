"""Hand-worked checks of the reference model (python3 model/test_model.py, or pytest)."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from msm_model import (  # noqa: E402
    AXIS_X, AXIS_Y, AXIS_Z, CTRL_ADDRESS, COUNT_CLEAR_ADDRESS, CUTOFF_ADDRESS, OP_PROLONG, OP_RESTRICT,
    PAIRS_HI_ADDRESS, PAIRS_LO_ADDRESS, SEG_SHIFT_ADDRESS, STATUS_ADDRESS, TABLE_DATA_ADDRESS,
    TABLE_INDEX_ADDRESS, TARGET_DESCRIPTOR, TARGET_GRID, TARGET_RING, TILE_EN_ADDRESS, ModelError, MsmTop, accumulate,
    fill_header, force_record, grid_descriptor, pack_atom, pack_table_entry, pair_steps, pass_descriptor,
    prolong_line, readout_descriptor, restrict_line, round_half_even, signed, table_writes, unsigned)

MAX40 = (1 << 39) - 1
MIN40 = -(1 << 39)
MAX32 = (1 << 31) - 1
MIN32 = -(1 << 31)


def flat_table(c0, c1=0, c2=0):
    return [pack_table_entry(c0, c1, c2)] * 16


def send(block, target, words, address=0):
    block.fill(fill_header(target, address, len(words)))
    for i in range(0, len(words), 2):
        upper = words[i + 1] if i + 1 < len(words) else 0xDEADBEEFDEADBEEF
        block.fill(words[i] | (upper << 64))


def configured_block(entries, cutoff=1 << 28, seg_shift=12, tile_en=0xFFF):
    block = MsmTop()
    block.axi_write(CTRL_ADDRESS, 1)
    block.axi_write(TILE_EN_ADDRESS, tile_en)
    block.axi_write(CUTOFF_ADDRESS, cutoff)
    block.axi_write(SEG_SHIFT_ADDRESS, seg_shift)
    block.axi_write(TABLE_INDEX_ADDRESS, 0)
    for value in table_writes(entries):
        block.axi_write(TABLE_DATA_ADDRESS, value)
    return block


# pair arithmetic

def test_pair_at_known_distance():
    # neighbor one cell to +x: dx = 0x800 + 65536 - 0x1000, dy = 3
    home = pack_atom(0x1000, 0x2000, 0x3000, 16384)
    neighbor = pack_atom(0x0800, 0x2003, 0x3000, -8192)
    steps = pair_steps(home, neighbor, 14, flat_table(1000000, -4096, 8192), 1 << 28, 12)
    assert (steps["dx"], steps["dy"], steps["dz"]) == (63488, 3, 0)
    assert steps["r2"] == 4030726153
    assert steps["inside"]
    assert (steps["seg"], steps["t"]) == (15, 1024)
    assert (steps["a1"], steps["b1"], steps["a2"], steps["g"]) == (128, -3968, -62, 999938)
    assert steps["qs"] == -524288

    # -999938 / 32 = -31248.06 floors to -31249
    assert steps["f"] == -31249

    # x: 63488 / 256 = 248 exactly, y: -93747 / 256 = -366.2
    assert steps["e"] == (-7749752, -366, 0)


def test_cutoff_edges():
    table = flat_table(1000)
    home = pack_atom(0, 0, 0, 100)
    inside = pair_steps(home, pack_atom(65535, 0, 0, 100), 13, table, 1 << 28, 12)
    assert inside["inside"] and inside["seg"] == 15 and inside["t"] == 0xFFE0
    outside = pair_steps(home, pack_atom(0, 0, 0, 100), 14, table, 1 << 28, 12)
    assert outside["r2"] == 1 << 32 and not outside["inside"] and outside["e"] == (0, 0, 0)
    same_place = pair_steps(home, pack_atom(0, 0, 0, -100), 13, table, 1 << 28, 12)
    assert same_place["r2"] == 0 and not same_place["inside"]


def test_round_half_even_ties():
    assert [round_half_even(v, 8) for v in (128, 384, 640, 129, 383)] == [0, 2, 2, 1, 1]
    assert [round_half_even(v, 8) for v in (-128, -384, -640, -129, -383)] == [0, -2, -2, -1, -1]

    # g = 65536 and qs = 256 give f = 1, so each product is the delta itself
    table = flat_table(65536)
    home = pack_atom(1000, 1000, 1000, 256)
    positive = pair_steps(home, pack_atom(1128, 1384, 360, 256), 13, table, 1 << 28, 12)
    assert positive["f"] == 1 and positive["p"] == (128, 384, -640)
    assert positive["e"] == (0, 2, -2)
    negative = pair_steps(home, pack_atom(872, 616, 1640, 256), 13, table, 1 << 28, 12)
    assert negative["p"] == (-128, -384, 640)
    assert negative["e"] == (0, -2, 2)


def test_saturation():
    assert accumulate(MAX40 - 10, 100) == MAX40
    assert accumulate(MIN40 + 10, -100) == MIN40

    # c0 = 2^23 - 1, charges -2^15, dx = 131071: f = 2^21 - 1, e = (2^21 - 1)(2^17 - 1) / 256 = 2^30 - 8704
    table = flat_table((1 << 23) - 1)
    home = pack_atom(0, 0x8000, 0x8000, -32768)
    push = pair_steps(home, pack_atom(65535, 0x8000, 0x8000, -32768), 14, table, 0xFFFFFFFF, 16)
    assert push["f"] == 2097151 and push["e"] == (1073733120, 0, 0)

    # opposite charge: qs = -4194176, f = -2097088, e = -274867421248 / 256 rounded
    pull = pair_steps(home, pack_atom(65535, 0x8000, 0x8000, 32767), 14, table, 0xFFFFFFFF, 16)
    assert pull["qs"] == -4194176 and pull["f"] == -2097088 and pull["e"] == (-1073700864, 0, 0)

    total = 0
    for _ in range(512):
        total = accumulate(total, push["e"][0])
    assert total == (1 << 39) - 512 * 8704
    total = accumulate(total, push["e"][0])
    assert total == MAX40
    total = accumulate(total, pull["e"][0])
    assert total == 548682113023

    total = 0
    for _ in range(513):
        total = accumulate(total, pull["e"][0])
    assert total == MIN40


# grid stencils

def test_restriction_line():
    assert restrict_line([16, 32, 48, 64, 80, 96, 112, 128]) == [30, 96, 160, 234]
    assert restrict_line([0, -1, 0, 0]) == [-1, -1]
    assert restrict_line([MAX32] * 4) == [MAX32, MAX32]
    assert restrict_line([MIN32] * 4) == [MIN32, MIN32]


def test_prolongation_line():
    assert prolong_line([16, 32, 48, 64]) == [16, 24, 32, 40, 48, 61, 64, 33]
    assert prolong_line([-16, 0, 160, 0]) == [-16, -19, 0, 91, 160, 90, 0, -10]
    assert prolong_line([MAX32, MAX32, MAX32]) == [MAX32] * 5 + [MAX32 // 2]


def points_word(low, high):
    return unsigned(low, 32) | (unsigned(high, 32) << 32)


def readout(block, first, count):
    send(block, TARGET_DESCRIPTOR, readout_descriptor(first, count))
    return block.log[-1]["beats"]


def test_grid_line_along_x():
    block = configured_block(flat_table(0))
    send(block, TARGET_GRID, [points_word(16, 32), points_word(48, 64), points_word(80, 96),
                              points_word(112, 128)], address=100)
    send(block, TARGET_DESCRIPTOR, grid_descriptor(OP_RESTRICT, AXIS_X, 100, 200, 8, 1, 1))
    assert readout(block, 200, 2) == [points_word(30, 96) | (points_word(160, 234) << 64)]


def test_grid_lines_along_y_and_z():
    block = configured_block(flat_table(0))
    lanes = [points_word(16, -16), points_word(32, 0), points_word(48, 160), points_word(64, 0)]

    # y: two lanes of four points restrict to two
    send(block, TARGET_GRID, lanes, address=0)
    send(block, TARGET_DESCRIPTOR, grid_descriptor(OP_RESTRICT, AXIS_Y, 0, 8, 2, 4, 1))
    assert readout(block, 8, 2) == [points_word(30, -16) | (points_word(102, 160) << 64)]

    # z: the same lanes prolong to eight points
    send(block, TARGET_GRID, lanes, address=16)
    send(block, TARGET_DESCRIPTOR, grid_descriptor(OP_PROLONG, AXIS_Z, 16, 32, 2, 1, 4))
    lane0 = [16, 24, 32, 40, 48, 61, 64, 33]
    lane1 = [-16, -19, 0, 91, 160, 90, 0, -10]
    words = [points_word(a, b) for a, b in zip(lane0, lane1)]
    assert readout(block, 32, 8) == [words[i] | (words[i + 1] << 64) for i in range(0, 8, 2)]
    assert block.log[-2]["lines_per_tile"][0] == 1 and block.log[-2]["lines_per_tile"][1] == 0


def test_readout_odd_count_wraps():
    block = configured_block(flat_table(0))
    send(block, TARGET_GRID, [1, 2, 3], address=2047)
    assert readout(block, 2047, 3) == [1 | (2 << 64), 3]


def test_unwritten_grid_words_refused():
    block = configured_block(flat_table(0))
    send(block, TARGET_GRID, [1, 2, 3, 4], address=2046)
    assert readout(block, 2046, 4) == [1 | (2 << 64), 3 | (4 << 64)]
    for words in (readout_descriptor(2045, 2), grid_descriptor(OP_RESTRICT, AXIS_X, 2046, 8, 4, 1, 4)):
        block.queue.clear()
        try:
            send(block, TARGET_DESCRIPTOR, words)
        except ModelError:
            continue
        raise AssertionError(f"descriptor {words} read a grid word that was never written")


# passes and registers

def test_home_spread_and_records():
    block = configured_block(flat_table(0), tile_en=0x043)
    homes = [pack_atom(100 * i, 0, 0, 1) for i in range(5)]
    counts = [0] * 27
    counts[13] = 1
    send(block, TARGET_DESCRIPTOR, pass_descriptor(5, counts))
    send(block, TARGET_RING, homes + [pack_atom(7, 7, 7, 1)])
    entry = block.log[-1]
    assert entry["period"] == 2
    assert [(tile, record >> 120) for tile, record in entry["records"]] == [
        (0, 0x40), (0, 0x50), (1, 0x41), (1, 0x51), (6, 0x46)]
    assert block.axi_read(PAIRS_LO_ADDRESS) == 5


def test_force_record_layout():
    record = force_record((-1, 2, MIN40), 11, 3)
    assert record & ((1 << 40) - 1) == (1 << 40) - 1
    assert (record >> 40) & ((1 << 40) - 1) == 2
    assert signed(record >> 80, 40) == MIN40
    assert record >> 120 == 0b01_11_1011


def test_errors_consume_nothing():
    block = configured_block(flat_table(0), tile_en=0x043)
    counts = [0] * 27
    counts[13] = 1
    send(block, TARGET_DESCRIPTOR, pass_descriptor(0, counts))
    send(block, TARGET_DESCRIPTOR, pass_descriptor(13, counts))
    send(block, TARGET_DESCRIPTOR, [0x5, 0, 0, 0])
    assert block.axi_read(STATUS_ADDRESS) == 0x6
    send(block, TARGET_DESCRIPTOR, pass_descriptor(1, counts))
    send(block, TARGET_RING, [pack_atom(0, 0, 0, 1), pack_atom(0, 0, 0, 1)])
    assert block.log[-1]["kind"] == "pass" and block.ring_read == 2
    block.axi_write(STATUS_ADDRESS, 0x4)
    assert block.axi_read(STATUS_ADDRESS) == 0x2
    block.fill(fill_header(3, 0, 4))
    block.fill(fill_header(TARGET_RING, 0, 0))
    assert block.axi_read(STATUS_ADDRESS) == 0x6 and block.ring_read == 2


def test_grid_errors_skip():
    block = configured_block(flat_table(0), tile_en=0x043)
    send(block, TARGET_GRID, [0x0000000500000003], 7)
    bad = [grid_descriptor(OP_PROLONG, 3, 0, 64, 2, 1, 1), grid_descriptor(OP_PROLONG, AXIS_X, 0, 64, 3, 1, 1),
           grid_descriptor(OP_PROLONG, AXIS_Y, 0, 64, 2, 0, 1), grid_descriptor(OP_PROLONG, AXIS_Z, 0, 64, 2, 1, 0),
           grid_descriptor(OP_RESTRICT, AXIS_X, 0, 64, 6, 1, 1), grid_descriptor(OP_RESTRICT, AXIS_Y, 0, 64, 2, 3, 1),
           grid_descriptor(OP_RESTRICT, AXIS_Z, 0, 64, 2, 1, 5), readout_descriptor(0, 0),
           readout_descriptor(0, 2049)]
    for words in bad:
        block.axi_write(STATUS_ADDRESS, 0x6)
        send(block, TARGET_DESCRIPTOR, words)
        assert block.axi_read(STATUS_ADDRESS) == 0x6 and block.log[-1]["kind"] == "error"
    assert block.grid[64] is None

    block.axi_write(TILE_EN_ADDRESS, 0)
    send(block, TARGET_DESCRIPTOR, grid_descriptor(OP_PROLONG, AXIS_X, 7, 64, 2, 1, 1))
    assert block.log[-1]["kind"] == "error" and block.grid[64] is None


def test_table_index_and_counters():
    block = MsmTop()
    block.axi_write(TABLE_INDEX_ADDRESS, 5)
    block.axi_write(TABLE_DATA_ADDRESS, 0x11111111)
    assert block.table[2] is not None and block.axi_read(TABLE_INDEX_ADDRESS) == 6
    block.axi_write(TABLE_DATA_ADDRESS, 0x22222222)
    block.axi_write(TABLE_DATA_ADDRESS, 0x33333333)
    assert block.table[3] == 0x3333333322222222
    block.axi_write(TABLE_INDEX_ADDRESS, 31)
    block.axi_write(TABLE_DATA_ADDRESS, 0x44444444)
    assert block.axi_read(TABLE_INDEX_ADDRESS) == 0 and block.table[15] == 0x44444444 << 32

    block.pairs = (3 << 32) | 7
    assert block.axi_read(PAIRS_LO_ADDRESS) == 7
    block.pairs = 5 << 32
    assert block.axi_read(PAIRS_HI_ADDRESS) == 3
    block.axi_write(COUNT_CLEAR_ADDRESS, 1)
    assert block.axi_read(PAIRS_LO_ADDRESS) == 0 and block.axi_read(PAIRS_HI_ADDRESS) == 0


def main():
    failed = 0
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
