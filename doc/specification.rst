Fussen-MSM specification
========================

Fussen-MSM computes the short-range part of multilevel summation
electrostatics and the grid transfers between levels for one quarter of a
molecular dynamics node chip. The chip holds four copies. The long-range
neighbor block does charge spreading, interpolation and the per-level grid
sums, and it exchanges grid levels with this block through the grid banks.

The block is built on ASAP7 at 1.125 GHz (889 ps at the slow corner) as two
levels: a pair tile ``msm_tile``, hardened once and placed twelve times, and
the top ``msm_top``, which holds the SRAMs, the sequencer, the broadcast, the
grid crossbar, the result collector, the control registers and the
pass-through bus. Everything seen at the ports is specified in *Fussen-MSM
interface*. This page explains how the block works and derives its main sizes
and rates.

Short-range electrostatics
--------------------------

Multilevel summation splits the Coulomb kernel with a softening polynomial, so
the short-range part is a smooth function of r squared inside the cutoff and
zero beyond it. No erfc is evaluated. We tabulate the force factor as sixteen
quadratic segments in r squared, loaded over AXI into every tile, and the
tiles evaluate it in fixed point. Products truncate and the force components
round half to even into 40-bit saturating accumulators, so the block is
bit-exact against the reference model.

Atoms are sorted into cells of one cutoff edge. A pass takes a group of home
atoms from one cell and meets them with every atom of the 27 cells around it,
the home cell included. Each neighbor atom carries its cell offset, and the
tile forms the position delta across that offset.

Pass scheme and rate
~~~~~~~~~~~~~~~~~~~~

The sequencer spreads the n home atoms of a pass evenly over the E enabled
tiles: home atom i goes to the tile of rank ``i mod E`` in slot ``i div E``.
Each tile therefore holds ``ceil(n/E)`` or one fewer. Every neighbor atom is
broadcast to all tiles and stays for ``p = ceil(n/E)`` cycles, while each tile
meets it with its own home atoms, one a cycle. A tile with fewer home atoms
idles in the remaining slots. The rate of a pass is

.. math::

   \text{pairs per cycle} = \frac{n}{\lceil n/E \rceil}

With twelve tiles this gives:

.. list-table::
   :header-rows: 1

   * - Home atoms n
     - p
     - Pairs per cycle
   * - 36
     - 3
     - 12.0
   * - 40
     - 4
     - 10.0
   * - 44
     - 4
     - 11.0
   * - 48
     - 4
     - 12.0
   * - 49 (48 + 1)
     - 4 and 1
     - 9.8
   * - 52 (48 + 4)
     - 4 and 1
     - 10.4
   * - 60 (48 + 12)
     - 4 and 1
     - 12.0

A cell of more than 4E atoms is split by the host into full passes of 4E and
one remainder pass, which runs at its own shorter p. A cell of n atoms thus
takes ``ceil(n/E)`` neighbor slots for each neighbor atom, whatever the split.

The sustained workload is a liquid-like system whose cells hold 40 to 48
atoms, drawn uniformly (mean 44). Weighted by time, the passes run at 11.0
pairs per cycle, so the block must be busy at least 91% of the cycles to show
10. The overheads per pass are the pipeline fill of about 20 cycles, which the
double-buffered home atoms and accumulators hide, and the ring waiting for
fill. A pass of 44 home atoms over 27 cells of 44 atoms streams 1,188
neighbor atoms in 4,752 cycles, and the fill stream delivers two atoms a
cycle, so fill stays far ahead of the one atom every four cycles that the
sequencer reads. The testbench prints the measured rate as
``FIGURE pairs_per_cycle`` together with the mean home group.

Home loads for the next pass travel in the broadcast slots that neighbors
leave free (three of every four at p = 4) and steal slots only when p is 1.

Grid transfers
~~~~~~~~~~~~~~

In grid mode a tile applies the cubic restriction or prolongation stencil
(weights -1, 9, 16, 9, -1 in sixteenths) along one axis, one 64-bit word of
two points a cycle. The sequencer assigns whole lines to tiles, reads them
through the crossbar and the collector writes the results back to the grid
banks. A three-dimensional transfer is three passes, one per axis, each
reading what the last one wrote.

The eight grid banks are single-ported, so reads and write-backs together get
eight accesses a cycle. Restriction returns half a word for each word read and
prolongation two, which sets the read rates:

.. list-table::
   :header-rows: 1

   * - Pass
     - Reads a cycle
     - Writes a cycle
     - Bank accesses
   * - restriction
     - 5.33
     - 2.67
     - 8
   * - prolongation
     - 2.67
     - 5.33
     - 8

Prolongation needs the three-word write-back of each half of the collector
and feeds each tile at most half a word a cycle, since each input word gives
two output words and a tile sends at most one a cycle.

Flow control
------------

One registered stall leaves the sequencer and passes the same two register
stages as the broadcast, the column stage and then the tile's input register.
The broadcast therefore freezes as a wavefront and nothing is lost or
repeated. Two paths do not move with that wavefront.

Crossbar words pass more stages than the stall (bank address register, SRAM
read, pick), so each tile's crossbar input in the column stage has a skid
buffer as deep as the difference, emptied first after release.

Results flow back against the wavefront, so they are credit controlled. A
tile sends a result word only with a credit from its column queue, and
``rs_valid`` is qualified by the tile's own stall. Credits returned while the
tile is frozen are still counted, because the credit register and counter
sit outside the stall gating. Drains of finished accumulators run in the
background while the next pass accumulates. The sequencer holds back a pass
end, and every later broadcast command, while any enabled tile's previous
drain is still open. It does not raise the stall for this, because a stall
would freeze the very drain it waits for.

The stall is raised only for conditions that clear while the tiles are
frozen: a result or write-back queue that has fewer free words than can
still arrive, that is the arrival rate in words a cycle times the stall
latency plus the return depth. *Fussen-MSM top* derives the thresholds.

Before a grid pass or a readout, and before a short-range pass that follows
one, the sequencer waits for ``rs_last`` from every enabled tile and an empty
write-back queue. Every enabled tile answers each pass end, with an EMPTY
word if it held no home atom, so the wait always ends.

Configuration and reset
-----------------------

Table, cutoff and mode commands on the broadcast open the column and tile
clock gates whatever ``tile_en`` says, so a disabled tile is loaded like the
rest. The accumulator buffer bit travels with the broadcast and no tile keeps
it by counting pass ends.

Both resets are synchronous. Every clock-gate enable is forced on while its
domain's reset is asserted, so resets reach gated flops. ``rst_n`` is
registered at its pin and reaches the tiles through a hub and a column
register after it, so its minimum length of 8 ``clk`` cycles covers those
three stages, one cycle of gate latency, one ``axi_clk`` edge and margin.
No port accepts a transfer while the logic behind it is in reset.
``s_axi_aresetn`` clears the AXI slave alone.

Clocks
------

``axi_clk`` is the chip's divide-by-two of ``clk``. Both arrive at the ports
with rising edges aligned, so every path between them is an ordinary
synchronous path and the block has no synchronizer. A level from an
``axi_clk`` flop is seen by two ``clk`` edges, so the register block turns
each AXI write into an enable of exactly one ``clk`` cycle using the
``axi_clk`` phase sampled on ``clk``. Events sent from ``clk`` to the AXI side
are held in sticky bits until read.

``clk`` enters at the middle of the south edge, climbs the hub column to a
root at the middle of the spine, and runs along the spine to a tap for each
tile clock pin and each group of top registers. The top balances each tile's
pin latency plus the tile's own insertion delay against its own registers.
The SRAM clock pins hang on the register tree. The ``axi_clk`` tree is built
with the insertion delay of the ``clk`` registers it meets, within 30 ps.
Port registers at both levels are held within 30 ps of their level's mean
arrival.

Scan
----

Every flop is a scan flop (``SDFHx1``, which has only QN, so chains invert)
and every reset is synchronous. Each tile has four chains and the top sixteen,
which thread the tiles' chains and the top's own flops. The ``axi_clk`` flops
have chains of their own, so no chain changes clock. Chains are stitched by
location after placement, and the top's clk chains are ordered by clock
after the tree. Every clock gate's test enable is driven by
``scan_en``. The shift mode runs both clocks at 10 ns.

Power
-----

At least 90% of the flops sit behind clock gates. Each tile has a root gate on
``tile_en`` and pending work, and each pipeline stage group has its own gate.
Operand registers of the multipliers are gated by the pair's valid and cutoff
bits, so a pair beyond the cutoff does not switch them. The column stages gate
their broadcast registers when neither tile of the column is enabled, except
for configuration commands, so a quarter-load run does not toggle the whole
spine. The pass-through stages are not gated, because the bus has no valid
bit.

The targets for standard-cell power are an idle run at no more than 15% of
the sustained workload, and a quarter-load run (three tiles in adjacent
columns) at no more than 40%. Both hold the pass-through bus still.

Flops and clock buffers are RVT. LVT and SLVT are used only where a path needs
them, and SLVT stays at or below 32% of the cells at each level.

Floorplan
---------

The outline is a rectangle of about 2:1, long side east-west, sized so that
every standard cell of both levels plus the SRAMs fills 52% of the core.
Each tile's core was sized from its own cells at 58%, and both outlines are
fixed since RTL freeze. Tiles sit in two rows
facing a horizontal spine, the north row R0 and the south row mirrored, and
the twelve SRAMs sit in a hub column at the die centre, six above the spine
and six below. *Fussen-MSM floorplan* gives the sizes, the spine's track count
and the power grid.

Static IR drop is held to 3% per rail, shared out as 0.5% inside the tile and
2.5% at the top, since the drops of the two levels add. Each SRAM counts
3.5 mW for IR analysis.

Size
----

The tile is planned at about 26,000 cells and the top at about 17,000 of its
own, for 329,000 placed cells with twelve tiles. The tile count may range
from 12 to 16, with throughput scaling in step. The first synthesis sets the
count, and the README records it with the choice of ``NUM_TILES``.

Planned size against the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's 329,000 placed cells are twelve tiles of about 26,000 and 17,000
of the top's own (section "Size" above, and *Fussen-MSM architecture*,
section "The pair tile"). The plan gives no breakdown below these two
figures. The clean rebuild ``clean-4`` placed 41,372 cells in the tile and
62,275 in the top, 558,739 over both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized logic
     - Placed in ``clean-4``
   * - ``msm_tile``
     - 26,000
     - 33,607
     - 41,372
   * - ``msm_top``, own cells
     - 17,000
     - 45,627
     - 62,275
   * - both levels, twelve tiles
     - 329,000
     - 448,911
     - 558,739

Note that the 448,911 that the sign-off command reports as
``all_levels_cells`` is the synthesized logic alone (flops, clock gates and
combinational cells, buffers and ties aside), not the placed cells. It
equals the first three rows of the class table below, less the top's one
synthesized buffer.

The tables are generated by ``scripts/cell_breakdown.py`` from the final
netlists and DEF of both levels of ``clean-4`` (run ``cell-count-1``). Each
cell falls in exactly one class. Clock tree cells are the buffers and
inverters that the script traces back from every clock pin, hold cells are
the instances of the hold repair (``hold*``, ``eco_hold_*``) and any
``HB*`` cell, port buffers are ``input*`` and ``output*``, and repair
buffers are the buffers that the resizer and the flow name ``place*``,
``wire*``, ``load_slew*``, ``max_length*``, ``rebuffer*`` and ``split*``.
Taps and fill are not in the netlists and are not counted, so they are
listed apart from the DEF.

.. list-table::
   :header-rows: 1

   * - Cells
     - ``msm_tile``
     - 12 tiles
     - ``msm_top`` own
     - Both levels
   * - flops
     - 6,480
     - 77,760
     - 14,513
     - 92,273
   * - clock gates
     - 73
     - 876
     - 254
     - 1,130
   * - combinational logic from synthesis
     - 27,054
     - 324,648
     - 30,861
     - 355,509
   * - tie cells
     - 9
     - 108
     - 112
     - 220
   * - logic cloned by timing repair
     - 17
     - 204
     - 14
     - 218
   * - clock tree buffers and inverters
     - 1,041
     - 12,492
     - 3,032
     - 15,524
   * - hold cells
     - 2,681
     - 32,172
     - 4,765
     - 36,937
   * - port buffers
     - 224
     - 2,688
     - 968
     - 3,656
   * - repair buffers and repeaters
     - 3,793
     - 45,516
     - 7,756
     - 53,272
   * - **placed cells**
     - **41,372**
     - **496,464**
     - **62,275**
     - **558,739**
   * - ``FILLER`` (not counted)
     - 106,453
     - 1,277,436
     - 739,305
     - 2,016,741
   * - ``FILLERxp5`` (not counted)
     - 12,469
     - 149,628
     - 22,635
     - 172,263
   * - ``TAPCELL`` (not counted)
     - 1,501
     - 18,012
     - 6,898
     - 24,910

The tile's synthesized logic (33,607) is already 29% over the plan's 26,000,
and the physical flow adds 7,765 cells to it, most of them repair buffers and
hold cells. At the top, flops alone (14,513) nearly fill the plan's 17,000.
The column result queues hold 6,240 of them (eight entries of 65 bits for each
of the twelve tiles), the descriptor queue 1,408 and the pass-through 864. The
top's combinational logic comes to 30,861 cells, and the flow adds 16,647,
again mostly repair buffers (7,756) and hold cells (4,765).

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Flops
     - Largest register group (flops)
   * - ``msm_tile``
     - ``u_poly``
     - 1,409
     - ``u_poly.coef_table`` (1,024)
   * - ``msm_tile``
     - ``u_grid``
     - 1,365
     - ``u_grid.fifo_data`` (256)
   * - ``msm_tile``
     - ``u_accum``
     - 1,088
     - ``u_accum.acc`` (960)
   * - ``msm_tile``
     - ``u_force``
     - 1,035
     - ``u_force.fd_sum12`` (129)
   * - ``msm_tile``
     - ``u_pair``
     - 685
     - ``u_pair.square_rows2`` (198)
   * - ``msm_tile``
     - ``u_home``
     - 646
     - ``u_home.g_slot.atom`` (512)
   * - ``msm_tile``
     - ``u_port``
     - 219
     - ``u_port.xb_data_q`` (64)
   * - ``msm_tile``
     - ``u_ctrl``
     - 33
     - ``u_ctrl.loaded`` (8)
   * - ``msm_top``
     - ``g_col``
     - 8,172
     - ``g_col.u_col.g_tile.g_entry.word`` (6,240)
   * - ``msm_top``
     - ``u_fill``
     - 1,866
     - ``u_fill.entry`` (1,408)
   * - ``msm_top``
     - ``u_collect``
     - 1,283
     - ``u_collect.g_iterator.line_b`` (132)
   * - ``msm_top``
     - ``u_seq``
     - 901
     - ``u_seq.g_queue.data`` (256)
   * - ``msm_top``
     - ``u_grid``
     - 725
     - ``u_grid.g_rank.g_real.word`` (132)
   * - ``msm_top``
     - ``u_csr``
     - 429
     - ``u_csr.table_entry`` (64)
   * - ``msm_top``
     - ``u_pass_east``
     - 288
     - ``u_pass_east.stored`` (288)
   * - ``msm_top``
     - ``u_pass_hub``
     - 288
     - ``u_pass_hub.bus_out`` (288)
   * - ``msm_top``
     - ``u_pass_west``
     - 288
     - ``u_pass_west.stored`` (288)
   * - ``msm_top``
     - ``u_bank``
     - 176
     - ``u_bank.grid_address`` (64)
   * - ``msm_top``
     - ``u_xbar``
     - 96
     - ``u_xbar.pick_tile`` (32)
   * - ``msm_top``
     - ``u_bcast``
     - 1
     - ``u_bcast.hub_rst_n`` (1)
