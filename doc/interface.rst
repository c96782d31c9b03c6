Fussen-MSM interface
====================

This page gives everything that can be seen at the ports of ``msm_top`` and
``msm_tile``: signals, stream formats, descriptors, registers, arithmetic and
the order of results. A testbench written from this page alone must be able to
predict every output word. The numbers here are the ones that verification
uses, and they are not repeated elsewhere.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Relation
   * - ``clk``
     - 889 ps
     - 10 ns
     - core clock
   * - ``axi_clk``
     - 1,778 ps
     - 10 ns
     - divide-by-two of ``clk``, rising edges aligned at the ports

Both resets are synchronous and active low. ``rst_n`` is sampled on ``clk``
and ``s_axi_aresetn`` on ``axi_clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every ``clk`` register of the block that has a reset: the fill
       parser, the atom ring, the descriptor queue, the sequencer, the
       crossbar, the collector, the column stages, the tiles and every
       control register of the register map. Neither reset changes the atom
       or grid banks.
   * - ``s_axi_aresetn``
     - 2 ``axi_clk`` cycles
     - the AXI4-Lite slave alone: a write that was taken has already acted,
       and only the responses are dropped, ``s_axi_bvalid`` and
       ``s_axi_rvalid`` fall, and no register value changes

``rst_n`` is registered at its pin, and the rest of the block takes the core
reset from that register, one ``clk`` cycle after the port. The length of
``rst_n`` covers the pin register, the hub and column registers into the
tiles, one cycle of clock-gate latency and one ``axi_clk`` edge. ``fill_ready``
and ``res_valid`` are low in every cycle after the second ``clk`` edge at
which ``rst_n`` is low, and ``fill_ready`` stays low until the second edge
at which it is high again. A stream transfer can be accepted from the second
``clk`` cycle after ``rst_n`` has been high at a rising edge of ``clk``.

In the cycle that the pin register adds, after the first edge that samples
``rst_n`` low, the ports still work as before the reset: a fill beat can be
taken and a result beat can leave at the next edge, and the reset that
follows clears the fill beat with the rest of the core. The cycle after the
first edge that samples ``rst_n`` high is still in reset, with ``fill_ready``
and ``res_valid`` low.

The AXI slave samples the pin register at the rising edges of ``axi_clk``,
so that its ready outputs leave from ``axi_clk`` registers and keep their
output budget. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are
low in every ``axi_clk`` cycle that starts at an edge at which the pin
register is low, and from the first ``axi_clk`` edge at which it is high
again they follow the slave. A transfer acts on the register map in the
first ``clk`` cycle after its handshake, and the register map enters and
leaves the core reset two ``clk`` cycles after the hub units. Every transfer
that the slave takes therefore acts on the register map out of reset, in
either phase of ``clk`` against ``axi_clk``. A write or read that completes
at the first ``axi_clk`` edge after the pin register falls acts before the
reset: the read returns the register's value, and the write takes effect
and is then cleared by the reset with the rest of the register map. While
``s_axi_aresetn`` is low the slave's ready and valid outputs are low from
the first ``axi_clk`` edge that samples it low, and the core goes on with its
passes.

Pass-through data is not reset. ``east_out`` is unknown for the first three
cycles after power-up, and otherwise always equals ``east_in`` of three
cycles before, whatever either reset does.

Block ports (``msm_top``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset
   * - ``s_axi_aresetn``
     - in
     - 1
     - axi_clk
     - AXI reset
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - clk
     - fill stream handshake
   * - ``fill_data``
     - in
     - 128
     - clk
     - fill beat
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - clk
     - result stream handshake
   * - ``res_data``
     - out
     - 128
     - clk
     - result beat
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12 each
     - axi_clk
     - byte address, bits [1:0] ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - axi_clk
     - write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - axi_clk
     - write data and byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - axi_clk
     - write data handshake
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - axi_clk
     - write response, always OKAY (2'b00)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - axi_clk
     - read address handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - axi_clk
     - read data, always OKAY
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - axi_clk
     - read data handshake
   * - ``east_in``
     - in
     - 288
     - clk
     - pass-through bus, west edge
   * - ``east_out``
     - out
     - 288
     - clk
     - pass-through bus, east edge, same bit order
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in func
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains; ``scan_out`` is 0 in the RTL and joined by the flow

Both streams are valid/ready: a beat moves in a cycle where valid and ready
are both high. ``res_valid`` never falls, and ``res_data`` never changes,
while a beat waits. The block never waits for ``res_ready`` before raising
``res_valid``. The host may lower ``fill_valid`` or change ``fill_data``
before a beat is taken.

AXI4-Lite follows the AXI4 rules for one outstanding transfer in each
direction. The slave takes the write address and the write data together: it
raises ``s_axi_awready`` and ``s_axi_wready`` in the same cycle, once both
valids are high. A read and a write can be open at once.

Fill stream
-----------

The fill stream carries headers and data. A header beat is followed by the
data beats that it announces, and then the next header. Data beats carry two
64-bit words, the lower word in bits [63:0].

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - target
     - 0 atom ring, 1 grid banks, 2 descriptor queue, 3 reserved
   * - [12:2]
     - address
     - first grid word (grid banks only, ignored otherwise), 0 to 2,047
   * - [27:16]
     - length
     - number of 64-bit words that follow, 1 to 4,095
   * - others
     -
     - 0

The header is followed by ceil(length / 2) data beats. When the length is odd,
the upper word of the last beat is ignored. A header of target 3, or of length
0, sets ``STATUS.ERROR`` and is followed by no data.

Atom ring
~~~~~~~~~

The four atom banks form one ring of 1,024 atom words. Atom ``i`` of the ring
lives in bank ``i mod 4`` at row ``(i div 4) mod 256``. Words sent to the atom
ring are appended in order. The ring keeps a write pointer and a release
pointer. A word is released once the sequencer has broadcast it. Fill never
overwrites an unreleased word: ``fill_ready`` stays low while a data beat for
the ring would do so. The sequencer never reads a word that has not yet been
written: it waits for it. A word that cannot be taken holds back the words
behind it, so the host sends at most 1,024 atoms ahead of the descriptors that
read them, and at most eight descriptors ahead of the atoms that the oldest of
them reads.

An atom word holds three unsigned 16-bit cell-fraction coordinates and a
signed 16-bit charge.

.. list-table:: Atom word
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - x, unsigned, 1/65,536 of a cell edge
   * - [31:16]
     - y
   * - [47:32]
     - z
   * - [63:48]
     - q, two's complement

Grid banks
~~~~~~~~~~

The eight grid banks hold 2,048 grid words, two 32-bit signed points each,
the point of lower x in bits [31:0]. Grid word ``w`` lives in bank ``w mod 8``
at row ``w div 8``. A grid fill writes the data words to consecutive word
addresses from the header's address, wrapping from 2,047 to 0.

Descriptor queue
~~~~~~~~~~~~~~~~

Every descriptor is four words (two beats). Descriptor words form one stream
across headers, four to a descriptor. The queue holds at least eight
descriptors and ``fill_ready`` stays low while it is full. Descriptors run in
order.

.. list-table:: Descriptor word 0, common fields
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - kind: 1 short-range pass, 2 grid pass, 3 grid readout; any other kind
       sets ``STATUS.ERROR`` and is skipped

.. list-table:: Short-range pass
   :header-rows: 1

   * - Word, bits
     - Field
   * - 0, [10:4]
     - n, the home atom count, 1 to 4E (E is the number of enabled tiles)
   * - 0, [63:16]
     - neighbor counts c[0] to c[7], six bits each, c[0] in [21:16]
   * - 1, [59:0]
     - c[8] to c[17]
   * - 2, [53:0]
     - c[18] to c[26]
   * - others
     - 0

Neighbor cell ``k`` has the cell offset (ox, oy, oz) with
``k = 9 (oz + 1) + 3 (oy + 1) + (ox + 1)``, so ``k = 13`` is the home cell.
A pass with n = 0, or n above 4E, sets ``STATUS.ERROR`` and consumes nothing
from the ring.

A short-range pass takes n + c[0] + ... + c[26] words from the atom ring, in
this order: the n home atoms, then the c[0] atoms of neighbor cell 0, the
c[1] atoms of cell 1, and so on to cell 26. The home cell's atoms appear twice,
once as home atoms and once in cell 13.

.. list-table:: Grid pass
   :header-rows: 1

   * - Word, bits
     - Field
   * - 0, [4]
     - op: 0 restriction, 1 prolongation
   * - 0, [6:5]
     - axis: 0 x, 1 y, 2 z
   * - 0, [18:8]
     - source base word
   * - 0, [30:20]
     - destination base word
   * - 1, [7:0]
     - NX, source points along x, even, 2 to 254
   * - 1, [15:8]
     - NY, 1 to 255
   * - 1, [23:16]
     - NZ, 1 to 255

.. list-table:: Grid readout
   :header-rows: 1

   * - Word, bits
     - Field
   * - 0, [18:8]
     - first word
   * - 0, [31:20]
     - number of words, 1 to 2,048

Short-range passes
------------------

The enabled tiles are those whose bit in ``TILE_EN`` is set, ranked 0 to E-1
in increasing tile number. ``TILE_EN`` is sampled when a descriptor starts, so
a change takes effect from the next descriptor. A short-range pass queued
behind a running pass with the same mask can load its home atoms, and take
that mask, during it. A pass with n home atoms gives
home atom ``i`` (0 to n-1) to the tile of rank ``i mod E``, in home slot
``i div E``. The neighbor period is ``p = ceil(n / E)``: every neighbor atom
is broadcast to all tiles and meets each home atom of every enabled tile
exactly once.

The force on home atom h is the sum over all neighbor atoms m of the pass of
the pair force below, in the order in which the neighbors appear in the ring.
A pair beyond the cutoff adds nothing. A cell of more than 4E atoms is the
host's work: it sends one pass for each group of at most 4E home atoms, each
with the whole neighbor stream.

Pair arithmetic
~~~~~~~~~~~~~~~

All quantities are integers. ``>>>`` is an arithmetic shift (floor), and
products are exact before a shift.

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
     - Width
   * - delta
     - ``dx = xm + 65536 ox - xh``, the same for y and z
     - signed 18
   * - distance
     - ``r2 = dx^2 + dy^2 + dz^2``
     - unsigned 36
   * - segment
     - ``w = r2 >> SEG_SHIFT``, ``seg = w[19:16]``, ``t = w[15:0]``
     - 4, 16
   * - inside
     - ``r2 != 0`` and ``r2[35:4] < CUTOFF`` and ``w < 2^20``
     - 1
   * - table
     - ``c0 = T[seg][23:0]``, ``c1 = T[seg][43:24]``, ``c2 = T[seg][63:44]``
     - signed 24, 20, 20
   * - quadratic
     - ``a1 = (c2 t) >>> 16``, ``b1 = c1 + a1``, ``a2 = (b1 t) >>> 16``,
       ``g = c0 + a2``
     - signed 20, 21, 21, 25
   * - charge
     - ``qs = (qh qm) >>> 8``
     - signed 24
   * - scale
     - ``f = (g qs) >>> 24``
     - signed 25
   * - force
     - ``pk = f dk`` for k in x, y, z
     - signed 43
   * - rounding
     - ``ek = round(pk / 256)``, half to even
     - signed 35
   * - accumulate
     - ``Fk = sat40(Fk + ek)``, from 0 at the start of the pass
     - signed 40

``t`` is unsigned. ``sat40`` clamps to -2^39 and 2^39 - 1. The widths are
exact: no intermediate value can leave its width for any input.

Grid passes
-----------

A grid pass applies the cubic stencil along one axis to the source region
(base, NX, NY, NZ) and writes the destination region, whose size along that
axis is halved (restriction) or doubled (prolongation). Point (x, y, z) of a
region with base B is in word ``B + (z NY + y) (NX / 2) + x div 2``, in the
lower half when x is even. Points outside a line are 0.

For a line of fine points f[0..N-1], restriction gives N/2 coarse points::

    c[i] = sat32((16 f[2i] + 9 (f[2i-1] + f[2i+1]) - (f[2i-3] + f[2i+3])) >>> 4)

For a line of coarse points c[0..M-1], prolongation gives 2M fine points::

    f[2i]   = c[i]
    f[2i+1] = sat32((9 (c[i] + c[i+1]) - (c[i-1] + c[i+2])) >>> 4)

The sums are exact (38 bits) before the shift. Restriction along x needs NX
divisible by 4; along y or z the axis size must be even.

Lines are numbered in increasing word order of their first word: along x by
(z, y), along y by (z, x div 2), along z by (y, x div 2). Along y and z one
"line" is a pair of lanes, the two points of each word, which are worked
independently. Line ``l`` goes to the enabled tile of rank ``l mod E``. A grid
pass leaves the source region unchanged unless it overlaps the destination,
and such an overlap is not allowed.

Grid readout
------------

A readout sends the words from the first word on, two to a result beat, the
lower address in bits [63:0]. An odd count leaves the upper word of the last
beat 0. Addresses wrap from 2,047 to 0.

Result stream
-------------

.. list-table:: Force record, one beat for each home atom
   :header-rows: 1

   * - Bits
     - Field
   * - [39:0]
     - Fx
   * - [79:40]
     - Fy
   * - [119:80]
     - Fz
   * - [123:120]
     - tile number
   * - [125:124]
     - home slot
   * - [127:126]
     - 2'b01

Every enabled tile returns one record for each home atom it held, in slot
order, and the records of one tile come in pass order. Records of different
tiles interleave in any order. Readout beats are plain data with no marker.
Every result of a descriptor leaves before any beat of a later grid pass or
readout descriptor, and a short-range pass that follows a grid pass or a
readout starts only after that descriptor has finished.

Ordering rules
--------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - fill to the atom ring against sequencer reads
     - fill waits for release, the sequencer waits for data, so every atom
       is read exactly once after it is written
   * - fill to the grid banks against a running grid pass or readout
     - order is free; the host must not write a region that a queued or
       running grid descriptor reads or writes
   * - ``TABLE_DATA``, ``CUTOFF`` or ``SEG_SHIFT`` written during a pass
     - takes effect from the first pass that starts after the write
   * - ``TILE_EN`` written during a pass
     - takes effect from the next descriptor
   * - two AXI writes to one register
     - in order of their write responses
   * - ``COUNT_CLEAR`` against a counting pass
     - the clear wins in its cycle; counting continues after it
   * - a ``STATUS`` write of 1 in the cycle that sets DONE or ERROR
     - the bit is set
   * - a read and a write of one register taken at the same ``axi_clk`` edge
     - the read returns the value before the write

Register map
------------

Registers are 32 bits at word addresses. Writes honour ``s_axi_wstrb``.
A read of an unlisted address returns 0 and a write to one is ignored; both
get OKAY. Unused bits read as 0 and are ignored when written. ``TABLE_DATA``
and ``COUNT_CLEAR`` read as 0. Every register takes effect in the core as one ``clk`` cycle
enable for each AXI write, in either phase of ``clk``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D534D01
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] RUN: descriptors start only while set
   * - 0x008
     - ``TILE_EN``
     - RW
     - all tiles
     - [NUM_TILES-1:0] tile enable mask
   * - 0x00C
     - ``CUTOFF``
     - RW
     - 0
     - [31:0] cutoff, compared with r2[35:4]
   * - 0x010
     - ``SEG_SHIFT``
     - RW
     - 0
     - [4:0] shift from r2 to the segment index, 0 to 16
   * - 0x014
     - ``TABLE_INDEX``
     - RW
     - 0
     - [4:0] the half word that the next ``TABLE_DATA`` write fills:
       segment in [4:1], upper half when [0] is set
   * - 0x018
     - ``TABLE_DATA``
     - WO
     -
     - writes a half of the entry at ``TABLE_INDEX``, then increments the
       index modulo 32; a write of an upper half sends the whole entry to
       every tile. The ``TABLE_DATA`` write before an upper half must be the
       lower half of the same entry, and every ``TABLE_DATA`` write uses all
       four byte strobes.
   * - 0x01C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] BUSY (a descriptor is queued or running, or a result is still
       inside the block), [1] DONE (sticky, set when BUSY falls), [2] ERROR
       (sticky); writing 1 to [1] or [2] clears it. BUSY reads 1 from the
       second ``clk`` edge after the edge that takes a descriptor's last
       beat, and reads 0 within two edges after the edge that takes the
       last result beat.
   * - 0x020
     - ``PAIRS_LO``
     - RO
     - 0
     - candidate pairs, bits [31:0]
   * - 0x024
     - ``PAIRS_HI``
     - RO
     - 0
     - candidate pairs, bits [63:32]
   * - 0x028
     - ``BUSY_CYCLES``
     - RO
     - 0
     - ``clk`` cycles with BUSY set, saturating at 2^32 - 1
   * - 0x02C
     - ``COUNT_CLEAR``
     - WO
     -
     - writing 1 to [0] clears ``PAIRS`` and ``BUSY_CYCLES`` once

A candidate pair is one meeting of a neighbor atom with a home atom, inside
the cutoff or not. ``PAIRS_HI`` is the upper half as it stood when
``PAIRS_LO`` was last read. Reading ``TABLE_INDEX`` shows the index after
every earlier write.

Pair tile ports (``msm_tile``)
------------------------------

Every input and output of the tile is registered inside it. All ports are on
the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous reset
   * - ``tile_id``
     - in
     - 4
     - tile number, tied at the top
   * - ``tile_en``
     - in
     - 1
     - the tile's bit of ``TILE_EN``, static during a descriptor
   * - ``bc_valid``, ``bc_cmd``, ``bc_tag``, ``bc_data``
     - in
     - 1, 3, 6, 64
     - broadcast command
   * - ``stall``
     - in
     - 1
     - global stall, two register stages after the sequencer
   * - ``xb_valid``, ``xb_data``
     - in
     - 1, 64
     - crossbar grid word for this tile
   * - ``rs_valid``, ``rs_last``, ``rs_kind``, ``rs_data``
     - out
     - 1, 1, 2, 64
     - result word
   * - ``rs_credit``
     - in
     - 1
     - one result credit returned
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; ``scan_out`` is 0 in the RTL

Stall
~~~~~

The tile registers ``stall``. Call the registered value ``st``. In a cycle
with ``st`` high the tile is frozen: no register changes except the credit
counter, ``rs_valid`` is low, and ``bc_*`` and ``xb_*`` at the ports are
ignored. In a cycle with ``st`` low the tile takes ``bc_*`` and ``xb_*`` when
their valid is high. The column stage presents every broadcast and crossbar
word in exactly one cycle with ``st`` low.

Broadcast commands
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``bc_cmd``
     - Name
     - ``bc_tag``
     - ``bc_data``
     - Taken by
   * - 0, 1
     - HOME
     - tile [5:2], slot [1:0]
     - atom word
     - the named tile; the command's low bit is the buffer
   * - 2
     - NEIGHBOR
     - buffer [5], cell k [4:0]
     - atom word
     - enabled tiles
   * - 3
     - PASS_END
     - buffer [5]
     - 0
     - enabled tiles
   * - 4
     - TABLE
     - segment [3:0]
     - table entry
     - every tile, whatever ``tile_en`` says
   * - 5
     - CONFIG
     - register [1:0]: 0 ``CUTOFF``, 1 ``SEG_SHIFT``
     - value in [31:0]
     - every tile, whatever ``tile_en`` says
   * - 6
     - GRID_SETUP
     - tile [5:2]
     - [0] op, [1] lanes (0 along x, 1 along y or z), [11:2] words a line
       L, [21:12] lines for this tile
     - the named tile
   * - 7
     -
     -
     -
     - ignored

A HOME command loads a home atom into a slot of the given buffer. A
NEIGHBOR command pairs the atom with every loaded home slot of its buffer, in
slot order, one slot a cycle from the cycle after the command is taken. The
next NEIGHBOR command comes no sooner than p cycles later, p being the
largest number of slots loaded in any tile. A PASS_END command closes the
buffer's pass: once its last pair is accumulated the tile sends the buffer's
forces and empties the buffer. A tile with no loaded slot answers PASS_END
with one EMPTY word. The sequencer sends a PASS_END only when every enabled
tile has sent ``rs_last`` for the one before, and sends HOME commands for a
buffer only after the PASS_END that emptied it.

A GRID_SETUP command puts the tile in grid mode for the given number of lines,
each of L input words in line order. A tile given no lines answers at once
with one EMPTY word. Along x one input word holds two consecutive points of
one line. Along y or z it holds one point of each of two lanes, which are
worked as separate lines. Restriction returns L/2 words a line, and
prolongation 2L, with the same packing as the input.

Result words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rs_kind``
     - Name
     - ``rs_data``
   * - 0
     - FORCE
     - first word: Fy[23:0] in [63:40], Fx in [39:0]; second word: slot in
       [63:62], 0 in [61:56], Fz in [55:16], Fy[39:24] in [15:0]
   * - 1
     - GRID
     - result word
   * - 2
     - EMPTY
     - 0

``rs_last`` marks the last word that answers a PASS_END or a GRID_SETUP. A
tile sends a word only while it holds a credit, and every word takes one. The
tile holds 8 credits after reset. ``rs_credit`` returns one, and it is counted
in every cycle, frozen or not.
