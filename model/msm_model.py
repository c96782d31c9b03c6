"""Bit-exact reference model of msm_top, written from the interface specification."""

import math

NUM_TILES = 12
RING_WORDS = 1024
GRID_WORDS = 2048
QUEUE_DESCRIPTORS = 8
ATOM_ONE = 1 << 16
MASK64 = (1 << 64) - 1

ID_ADDRESS = 0x000
CTRL_ADDRESS = 0x004
TILE_EN_ADDRESS = 0x008
CUTOFF_ADDRESS = 0x00C
SEG_SHIFT_ADDRESS = 0x010
TABLE_INDEX_ADDRESS = 0x014
TABLE_DATA_ADDRESS = 0x018
STATUS_ADDRESS = 0x01C
PAIRS_LO_ADDRESS = 0x020
PAIRS_HI_ADDRESS = 0x024
BUSY_CYCLES_ADDRESS = 0x028
COUNT_CLEAR_ADDRESS = 0x02C
ID_VALUE = 0x4D534D01

STATUS_DONE = 0x2
STATUS_ERROR = 0x4

TARGET_RING = 0
TARGET_GRID = 1
TARGET_DESCRIPTOR = 2

KIND_PASS = 1
KIND_GRID = 2
KIND_READOUT = 3

OP_RESTRICT = 0
OP_PROLONG = 1
AXIS_X = 0
AXIS_Y = 1
AXIS_Z = 2

STANDARD_CUTOFF = 1 << 28
STANDARD_SEG_SHIFT = 12
CHARGE_ONE = 1 << 15


# fixed-point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def accumulate(total, step):
    return saturate(total + step, 40)


# atom and table words

def pack_atom(x, y, z, q):
    return x | (y << 16) | (z << 32) | (unsigned(q, 16) << 48)


def unpack_atom(word):
    return (word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF, signed(word >> 48, 16))


def pack_table_entry(c0, c1, c2):
    assert fits(c0, 24) and fits(c1, 20) and fits(c2, 20)
    return unsigned(c0, 24) | (unsigned(c1, 20) << 24) | (unsigned(c2, 20) << 44)


def unpack_table_entry(entry):
    return signed(entry, 24), signed(entry >> 24, 20), signed(entry >> 44, 20)


def cell_offset(k):
    return (k % 3 - 1, (k // 3) % 3 - 1, k // 9 - 1)


# pair arithmetic

def pair_steps(home, neighbor, k, table, cutoff, seg_shift):
    xh, yh, zh, qh = unpack_atom(home)
    xm, ym, zm, qm = unpack_atom(neighbor)
    ox, oy, oz = cell_offset(k)
    dx = xm + ATOM_ONE * ox - xh
    dy = ym + ATOM_ONE * oy - yh
    dz = zm + ATOM_ONE * oz - zh
    r2 = dx * dx + dy * dy + dz * dz
    w = r2 >> seg_shift
    steps = {"dx": dx, "dy": dy, "dz": dz, "r2": r2, "w": w}
    steps["inside"] = r2 != 0 and (r2 >> 4) < cutoff and w < (1 << 20)
    if not steps["inside"]:
        steps["e"] = (0, 0, 0)
        return steps

    seg = (w >> 16) & 0xF
    t = w & 0xFFFF
    c0, c1, c2 = unpack_table_entry(table[seg])
    a1 = (c2 * t) >> 16
    b1 = c1 + a1
    a2 = (b1 * t) >> 16
    g = c0 + a2
    qs = (qh * qm) >> 8
    f = (g * qs) >> 24
    products = (f * dx, f * dy, f * dz)
    e = tuple(round_half_even(p, 8) for p in products)
    steps.update(seg=seg, t=t, c0=c0, c1=c1, c2=c2, a1=a1, b1=b1, a2=a2, g=g, qs=qs, f=f, p=products, e=e)

    # specified widths
    assert fits(dx, 18) and fits(dy, 18) and fits(dz, 18) and r2 < (1 << 36)
    assert fits(a1, 20) and fits(b1, 21) and fits(a2, 21) and fits(g, 25)
    assert fits(qs, 24) and fits(f, 25)
    assert all(fits(p, 43) for p in products) and all(fits(x, 35) for x in e)
    return steps


def pair_force(home, neighbor, k, table, cutoff, seg_shift):
    return pair_steps(home, neighbor, k, table, cutoff, seg_shift)["e"]


def force_record(force, tile, slot):
    fx, fy, fz = force
    return (unsigned(fx, 40) | (unsigned(fy, 40) << 40) | (unsigned(fz, 40) << 80)
            | (tile << 120) | (slot << 124) | (1 << 126))


# grid stencils

def sat32(value):
    return saturate(value, 32)


def restrict_line(fine):
    def at(i):
        return fine[i] if 0 <= i < len(fine) else 0
    coarse = []
    for i in range(len(fine) // 2):
        total = 16 * at(2 * i) + 9 * (at(2 * i - 1) + at(2 * i + 1)) - (at(2 * i - 3) + at(2 * i + 3))
        coarse.append(sat32(total >> 4))
    return coarse


def prolong_line(coarse):
    def at(i):
        return coarse[i] if 0 <= i < len(coarse) else 0
    fine = []
    for i in range(len(coarse)):
        fine.append(coarse[i])
        total = 9 * (at(i) + at(i + 1)) - (at(i - 1) + at(i + 2))
        fine.append(sat32(total >> 4))
    return fine


def region_word(base, nx, ny, x, y, z):
    return (base + (z * ny + y) * (nx // 2) + x // 2) % GRID_WORDS


def region_words(base, nx, ny, nz):
    return {(base + i) % GRID_WORDS for i in range(nz * ny * nx // 2)}


def grid_lines(axis, nx, ny, nz):
    """Lines in increasing order of their first word, each a list of lanes of (x, y, z) points."""
    lines = []
    if axis == AXIS_X:
        for z in range(nz):
            for y in range(ny):
                lines.append([[(x, y, z) for x in range(nx)]])
    elif axis == AXIS_Y:
        for z in range(nz):
            for xw in range(nx // 2):
                lines.append([[(2 * xw + lane, y, z) for y in range(ny)] for lane in (0, 1)])
    else:
        for y in range(ny):
            for xw in range(nx // 2):
                lines.append([[(2 * xw + lane, y, z) for z in range(nz)] for lane in (0, 1)])
    return lines


# coefficient table

def force_factor(r):
    """Short-range force factor of the C1 Taylor splitting, r in units of the splitting distance."""
    if r >= 1.0:
        return 0.0
    return r ** -3 - 2.5 + 1.5 * r * r


def _fit_quadratic(samples_u, samples_v):
    # least squares by the normal equations, small and well conditioned on [0, 1)
    sums = [sum(u ** k for u in samples_u) for k in range(5)]
    moments = [sum(v * u ** k for u, v in zip(samples_u, samples_v)) for k in range(3)]
    matrix = [[sums[i + j] for j in range(3)] for i in range(3)]
    for column in range(3):
        pivot = matrix[column][column]
        for row in range(3):
            if row != column:
                ratio = matrix[row][column] / pivot
                matrix[row] = [a - ratio * b for a, b in zip(matrix[row], matrix[column])]
                moments[row] -= ratio * moments[column]
    return [moments[i] / matrix[i][i] for i in range(3)]


def table_fit(minimum_distance=0.25, samples=512):
    """Quadratic fit of the force factor over the 16 segments of r squared, in units of the cutoff."""
    segments = []
    for seg in range(16):
        samples_u = [(i + 0.5) / samples for i in range(samples)]
        samples_v = []
        for u in samples_u:
            s = max((seg + u) / 16, minimum_distance ** 2)
            samples_v.append(force_factor(math.sqrt(s)))
        segments.append(_fit_quadratic(samples_u, samples_v))
    return segments


def make_table(scale=None, minimum_distance=0.25):
    """Table entries holding -scale times the force factor, so the accumulators hold the force on the home atom.

    The segment index covers r squared from 0 to the cutoff in sixteenths, and t is the offset in a segment in
    units of 2^-16 of a segment, which matches CUTOFF = 2^28 with SEG_SHIFT = 12. Pairs closer than the minimum
    distance see the factor at the minimum distance. Without a scale, the largest multiple of 1,024 that keeps
    every coefficient inside its field is used.
    """
    fit = table_fit(minimum_distance)
    if scale is None:
        limits = [(1 << 23) - 1, (1 << 19) - 1, (1 << 19) - 1]
        largest = min(limits[i] / abs(c[i]) for c in fit for i in range(3) if abs(c[i]) > 1e-9)
        scale = int(largest // 1024) * 1024
    entries = []
    for c in fit:
        c0, c1, c2 = (-round(scale * value) for value in c)
        entries.append(pack_table_entry(c0, c1, c2))
    return entries, scale


def table_writes(entries, start_index=0):
    """The 32 TABLE_DATA values in write order from a given TABLE_INDEX."""
    halves = []
    for i in range(32):
        index = (start_index + i) % 32
        entry = entries[index >> 1]
        halves.append((entry >> 32) & 0xFFFFFFFF if index & 1 else entry & 0xFFFFFFFF)
    return halves


# descriptors

def pass_descriptor(n, counts):
    assert len(counts) == 27 and all(0 <= c < 64 for c in counts)
    words = [KIND_PASS | (n << 4), 0, 0, 0]
    for k, c in enumerate(counts):
        if k < 8:
            words[0] |= c << (16 + 6 * k)
        elif k < 18:
            words[1] |= c << (6 * (k - 8))
        else:
            words[2] |= c << (6 * (k - 18))
    return words


def grid_descriptor(op, axis, source, destination, nx, ny, nz):
    word0 = KIND_GRID | (op << 4) | (axis << 5) | (source << 8) | (destination << 20)
    return [word0, nx | (ny << 8) | (nz << 16), 0, 0]


def readout_descriptor(first, count):
    return [KIND_READOUT | (first << 8) | (count << 20), 0, 0, 0]


def fill_header(target, address, length):
    return target | (address << 2) | (length << 16)


class ModelError(Exception):
    """A stimulus that the specification leaves open or that would hang the block."""


class MsmTop:
    """The block as seen at its ports, with passes run to completion as soon as their atoms are in the ring."""

    def __init__(self, num_tiles=NUM_TILES):
        self.num_tiles = num_tiles

        # The grid banks are SRAMs with no reset, so a word is unknown (None) until a fill or a pass writes it
        self.grid = [None] * GRID_WORDS
        self.table = [None] * 16
        self.reset()

    def reset(self):
        """rst_n: registers and queues clear, grid contents stay, the tile tables become unknown."""
        self.ctrl = 0
        self.tile_en = (1 << self.num_tiles) - 1
        self.cutoff = 0
        self.seg_shift = 0
        self.table_index = 0
        self.table_shadow = [0] * 32
        self.table = [None] * 16
        self.done = 0
        self.error = 0
        self.pairs = 0
        self.pairs_hi_latched = 0
        self.busy_since_clear = False
        self.busy = False

        self.fill_words_left = 0
        self.fill_target = None
        self.fill_address = 0
        self.descriptor_words = []
        self.queue = []
        self.ring = []
        self.ring_read = 0
        self.head_needed = 0
        self.max_queue = 0
        self.max_ring = 0
        self.log = []

    # registers

    def axi_write(self, address, data, strobe=0xF):
        address &= 0xFFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)

        def merged(old):
            return (old & ~mask) | (data & mask)

        if address == CTRL_ADDRESS:
            self.ctrl = merged(self.ctrl) & 1
            self._run()
        elif address == TILE_EN_ADDRESS:
            self.tile_en = merged(self.tile_en) & ((1 << self.num_tiles) - 1)
        elif address == CUTOFF_ADDRESS:
            self.cutoff = merged(self.cutoff) & 0xFFFFFFFF
        elif address == SEG_SHIFT_ADDRESS:
            self.seg_shift = merged(self.seg_shift) & 0x1F
        elif address == TABLE_INDEX_ADDRESS:
            self.table_index = merged(self.table_index) & 0x1F
        elif address == TABLE_DATA_ADDRESS:
            self.table_shadow[self.table_index] = merged(self.table_shadow[self.table_index]) & 0xFFFFFFFF
            if self.table_index & 1:
                seg = self.table_index >> 1
                self.table[seg] = self.table_shadow[2 * seg] | (self.table_shadow[2 * seg + 1] << 32)
            self.table_index = (self.table_index + 1) % 32
        elif address == STATUS_ADDRESS:
            clear = merged(0)
            if clear & STATUS_DONE:
                self.done = 0
            if clear & STATUS_ERROR:
                self.error = 0
        elif address == COUNT_CLEAR_ADDRESS:
            if merged(0) & 1:
                self.pairs = 0
                self.busy_since_clear = self.busy

    def axi_read(self, address):
        """Register value, or None where it depends on timing (BUSY_CYCLES after any busy cycle)."""
        address &= 0xFFC
        if address == ID_ADDRESS:
            return ID_VALUE
        if address == CTRL_ADDRESS:
            return self.ctrl
        if address == TILE_EN_ADDRESS:
            return self.tile_en
        if address == CUTOFF_ADDRESS:
            return self.cutoff
        if address == SEG_SHIFT_ADDRESS:
            return self.seg_shift
        if address == TABLE_INDEX_ADDRESS:
            return self.table_index
        if address == STATUS_ADDRESS:
            return int(self.busy) | self.done << 1 | self.error << 2
        if address == PAIRS_LO_ADDRESS:
            self.pairs_hi_latched = (self.pairs >> 32) & 0xFFFFFFFF
            return self.pairs & 0xFFFFFFFF
        if address == PAIRS_HI_ADDRESS:
            return self.pairs_hi_latched
        if address == BUSY_CYCLES_ADDRESS:
            return None if self.busy_since_clear else 0
        return 0

    # fill stream

    def fill(self, beat):
        if self.fill_words_left == 0:
            self._header(beat)
        else:
            for word in (beat & MASK64, beat >> 64):
                if self.fill_words_left:
                    self._fill_word(word)
                    self.fill_words_left -= 1
        self._run()

    def _header(self, beat):
        target = beat & 0x3
        address = (beat >> 2) & 0x7FF
        length = (beat >> 16) & 0xFFF
        if target == 3 or length == 0:
            self.error = 1
            return
        self.fill_target = target
        self.fill_address = address
        self.fill_words_left = length

    def _fill_word(self, word):
        if self.fill_target == TARGET_RING:
            unreleased = len(self.ring) - self.ring_read
            if unreleased - min(unreleased, self.head_needed) >= RING_WORDS:
                raise ModelError("atom ring full with no pass to release it: the fill stream would hang")
            self.ring.append(word)
            self.max_ring = max(self.max_ring, len(self.ring) - self.ring_read)
        elif self.fill_target == TARGET_GRID:
            self.grid[self.fill_address] = word
            self.fill_address = (self.fill_address + 1) % GRID_WORDS
        else:
            self.descriptor_words.append(word)
            if len(self.descriptor_words) == 4:
                self.queue.append(self.descriptor_words)
                self.descriptor_words = []
                self.busy = True
                self.busy_since_clear = True
                self.max_queue = max(self.max_queue, len(self.queue))

    # sequencer

    def _run(self):
        while self.ctrl & 1 and self.queue:
            words = self.queue[0]
            kind = words[0] & 0xF
            if kind == KIND_PASS:
                if not self._short_range_pass(words):
                    break
            elif kind == KIND_GRID:
                self._grid_pass(words)
            elif kind == KIND_READOUT:
                self._readout(words)
            else:
                self.error = 1
                self.log.append({"kind": "error", "words": words})
            self.queue.pop(0)
        if self.busy and not self.queue:
            self.busy = False
            self.done = 1

    def enabled_tiles(self):
        return [tile for tile in range(self.num_tiles) if self.tile_en >> tile & 1]

    def _short_range_pass(self, words):
        """Run a pass once every atom it takes is in the ring, otherwise leave it waiting."""
        n = (words[0] >> 4) & 0x7F
        counts = [(words[0] >> (16 + 6 * k)) & 0x3F for k in range(8)]
        counts += [(words[1] >> (6 * k)) & 0x3F for k in range(10)]
        counts += [(words[2] >> (6 * k)) & 0x3F for k in range(9)]
        tiles = self.enabled_tiles()
        e = len(tiles)
        if n == 0 or n > 4 * e:
            self.error = 1
            self.log.append({"kind": "error", "words": words})
            return True

        # the sequencer releases atoms as it broadcasts them
        needed = n + sum(counts)
        available = len(self.ring) - self.ring_read
        if available < needed:
            self.head_needed = needed
            return False
        self.head_needed = 0
        stream = self.ring[self.ring_read:self.ring_read + needed]
        self.ring_read += needed
        if any(entry is None for entry in self.table):
            raise ModelError("short-range pass with a coefficient table that was not loaded since reset")

        homes = stream[:n]
        forces = [[0, 0, 0] for _ in range(n)]
        clamps = [0, 0]
        position = n
        for k in range(27):
            for neighbor in stream[position:position + counts[k]]:
                for h, home in enumerate(homes):
                    step = pair_force(home, neighbor, k, self.table, self.cutoff, self.seg_shift)
                    for axis in range(3):
                        total = forces[h][axis] + step[axis]
                        forces[h][axis] = accumulate(forces[h][axis], step[axis])
                        if total != forces[h][axis]:
                            clamps[total < 0] += 1
            position += counts[k]

        records = []
        for rank, tile in enumerate(tiles):
            for slot, h in enumerate(range(rank, n, e)):
                records.append((tile, force_record(forces[h], tile, slot)))
        self.pairs += n * sum(counts)
        self.log.append({"kind": "pass", "n": n, "counts": counts, "tiles": tiles, "forces": forces,
                         "records": records, "period": -(-n // e), "pairs": n * sum(counts),
                         "clamps": clamps})
        return True

    def _grid_pass(self, words):
        op = (words[0] >> 4) & 1
        axis = (words[0] >> 5) & 0x3
        source = (words[0] >> 8) & 0x7FF
        destination = (words[0] >> 20) & 0x7FF
        nx = words[1] & 0xFF
        ny = (words[1] >> 8) & 0xFF
        nz = (words[1] >> 16) & 0xFF
        tiles = self.enabled_tiles()
        size = [nx, ny, nz]
        odd = op == OP_RESTRICT and axis <= 2 and size[axis] % (4 if axis == AXIS_X else 2)
        if axis > 2 or nx < 2 or nx % 2 or ny < 1 or nz < 1 or not tiles or odd:
            self.error = 1
            self.log.append({"kind": "error", "words": words})
            return
        if op == OP_RESTRICT:
            size[axis] //= 2
        else:
            size[axis] *= 2
        out_nx, out_ny, out_nz = size
        if region_words(source, nx, ny, nz) & region_words(destination, out_nx, out_ny, out_nz):
            raise ModelError("grid pass source and destination overlap")

        def read_point(x, y, z):
            word = self.grid[region_word(source, nx, ny, x, y, z)]
            if word is None:
                raise ModelError("grid pass reads a grid word that nothing has written since power-up")
            return signed(word >> (32 * (x & 1)), 32)

        results = {}
        stencil = restrict_line if op == OP_RESTRICT else prolong_line
        lines = grid_lines(axis, nx, ny, nz)
        lines_per_tile = {tile: 0 for tile in tiles}
        for number, line in enumerate(lines):
            lines_per_tile[tiles[number % len(tiles)]] += 1
            for lane in line:
                values = stencil([read_point(*point) for point in lane])
                x0, y0, z0 = lane[0]
                for i, value in enumerate(values):
                    point = [x0, y0, z0]
                    point[axis] = i
                    results[tuple(point)] = value

        for (x, y, z), value in results.items():
            address = region_word(destination, out_nx, out_ny, x, y, z)
            shift = 32 * (x & 1)
            old = self.grid[address] or 0
            self.grid[address] = (old & ~(0xFFFFFFFF << shift)) | (unsigned(value, 32) << shift)
        self.log.append({"kind": "grid", "op": op, "axis": axis, "lines": len(lines),
                         "words_read": nx * ny * nz // 2, "words_written": out_nx * out_ny * out_nz // 2,
                         "lines_per_tile": lines_per_tile})

    def _readout(self, words):
        first = (words[0] >> 8) & 0x7FF
        count = (words[0] >> 20) & 0xFFF
        if not 1 <= count <= GRID_WORDS:
            self.error = 1
            self.log.append({"kind": "error", "words": words})
            return
        values = [self.grid[(first + i) % GRID_WORDS] for i in range(count)]
        if None in values:
            raise ModelError("grid readout of a grid word that nothing has written since power-up")
        if count % 2:
            values.append(0)
        beats = [values[i] | (values[i + 1] << 64) for i in range(0, len(values), 2)]
        self.log.append({"kind": "readout", "beats": beats})


def ideal_pairs_per_cycle(passes, enabled):
    """Pairs over neighbor slots, n / ceil(n/E) weighted by the time of each pass."""
    pairs = sum(n * neighbors for n, neighbors in passes)
    slots = sum(-(-n // enabled) * neighbors for n, neighbors in passes)
    return pairs / slots if slots else 0.0
