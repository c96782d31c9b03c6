Fussen-MSM floorplan
====================

The top ``msm_top`` is a rectangle of about 2:1 with its long side east-west. Twelve
hardened pair tiles sit in two rows of six, three on each side of a hub column
at the die centre that holds the twelve SRAMs. A horizontal spine between the
two tile rows carries the broadcast, the crossbar half-buses and the result
links from the hub to the column stages. The pass-through bus has a channel of
its own along the south edge. Every object is found by query in the flow
scripts (``flow/msm_top/``), so the outline follows the tile's abstract and the
synthesized netlist.

.. code-block:: text

                       fill_*  res_*  (north edge, centre)
   +------+------+------+ +-+--+-+-+ +------+------+------+
   |  T0  |  T1  |  T2  | |A|  |B|C| |  T3  |  T4  |  T5  |   north row, R0
   |      |      |      | |A|  |B|C| |      |      |      |   pins face south
   +------+------+------+ +-+--+-+-+ +------+------+------+
   | col0    col1   col2    hub       col3    col4   col5 |   spine
   +------+------+------+ +-+--+-+-+ +------+------+------+
   |  T6  |  T7  |  T8  | |A|  |B|C| |  T9  |  T10 |  T11 |   south row, MX
   |      |      |      | |A|  |B|C| |      |      |      |   pins face north
   +------+------+------+ +-+--+-+-+ +------+------+------+
   | pass west                 pass hub           pass east |   pass channel
   +--------------------------------------------------------+
   east_in                 s_axi_*  clk  scan          east_out

Outline
-------

The specification sizes the outline so that the cells of both levels and the
SRAMs fill 52% of the core, and each tile's core at 58% of its own cells. With
the plan's estimate (329,000 cells at 0.15 um2 and twelve SRAMs of 702 um2)
that is 111,100 um2, or 471 x 236 um. The tiles would take 83,100 um2 of it
with their margins, and 28,000 um2 would be left for the spine, the hub and
the channels. The plan's spine with the pass-through bus in it needs 36.6 um
of height (see below), 17,200 um2 across the die, and the hub column needs
13,800 um2, so the estimated outline could not hold the floorplan.

Following the plan, the pass-through bus moved first into a channel of its
own along the south edge. This saves no area, because the bus needs the same
tracks wherever it runs, but it takes the bus out of the hub, where the spine
meets the bank traffic, and it keeps the crossbar and the bus out of the same
channel. The track counts then give the smallest spine and pass channel, and
the width of the hub is set by the SRAMs.

The synthesized figures are larger than the plan's. Each tile has 5,761 um2 of
placed cells and an outline of 84.24 x 117.72 um, and the top's own cells take
9,284 um2 after the scan swap, where the plan had 2,550. With the SRAMs that is
86,640 um2, which fills 52% of a 166,600 um2 core. The spine was made taller
than its track count until the core reached that size, so the extra height
goes where the top's cells sit. That sizing set the outline of 589.248 x
286.200 um declared at RTL freeze, which the floorplan script now places as
given: the spine takes the height that the tiles and the pass channel leave
(36.18 um), and the script stops if that is under the spine's track count, if
the columns need another width, or if the starting utilization of both levels'
cells and the SRAMs (51.86% on the pin-register netlist) falls outside 52 +- 1%.
Sizing the spine from the cells each time had let a later netlist, 72 um2
smaller, come out one row pair lower (285.660 um, run ``clean-4``).

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Set by
   * - core margin
     - 1.08
     - pins and the core ring of taps
   * - pass channel
     - 12.42
     - 288 signals at 70% of the M4 and M6 tracks
   * - tile rows
     - 2 x 117.72
     - the tile's abstract
   * - spine
     - 36.18 (at least 24.84)
     - 52% use of the core (593 signals at 70% of the M4 and M6 tracks)
   * - hub column
     - 67.87
     - three SRAM columns of 16.72 and their two register channels, the
       channel between columns B and C 0.432 um wider than its tracks need
   * - channels between tiles
     - 2.16
     - clearance only, no cells
   * - die
     - 589.25 x 286.20
     - aspect 2.06, 52.1% use of the core (before the B-C channel grew by
       0.432 um: 588.82 wide)

The die comes out at 2.06:1 because the tile is 1.40 times as tall as it is
wide. A tile 1.44 times as tall as wide, with the same area, would give 2:1.

Blocks
------

Column ``c`` holds tile ``c`` in the north row (R0) and tile ``c + 6`` in the
south row (MX), so every tile's pins face the spine. Tiles sit on whole row
pairs and on a 0.432 um grid in x, so the pins of both orientations stay on
the M5 tracks. The west tiles once started at the core margin of 1.08 um,
half an M5 pitch off that grid, and the detailed router found no access
point to some of their pins (run ``groute-top-7``). The floorplan now stops
if any tile pin lies off the top's M5 tracks.

The hub has three SRAM columns of two macros above the spine and three below.
Column A (MY) and column B (R0) face each other across a 10.8 um channel that
holds the interface registers of four SRAMs and about five hold buffers per
SRAM input. Column C (R0) faces the back of B across a 6.912 um channel for its
two SRAMs: 6.48 um for its tracks and 0.432 um more, so that C's pin edge stands
0.536 um from the nearest M7 strap. At 0.104 um, the strap's via stack ended an
M4 stripe at the pin edge and the wires into the pins broke M4 spacing there
(run ``droute-top-2``); the floorplan now stops if a pin edge comes within
``sram_pin_clearance`` (0.5 um) of an M7 strap. The backs of A and C face the neighbouring tiles. The atom banks
sit next to the spine.

.. list-table::
   :header-rows: 1

   * - Row
     - A (MY)
     - B (R0)
     - C (R0)
   * - north, far
     - ``g_grid[1]``
     - ``g_grid[2]``
     - ``g_grid[3]``
   * - north, next to the spine
     - ``g_atom[0]``
     - ``g_atom[1]``
     - ``g_grid[0]``
   * - south, next to the spine
     - ``g_atom[2]``
     - ``g_atom[3]``
     - ``g_grid[4]``
   * - south, far
     - ``g_grid[5]``
     - ``g_grid[6]``
     - ``g_grid[7]``

Rows are cut 1.08 um around every macro, so the 2.16 um channels between
tiles hold no cells. The three pass-through stages are flop arrays that the
floorplan places in 21.6 um windows of the pass channel, at the west end
(``u_pass_west``), under the hub (``u_pass_hub``) and at the east end
(``u_pass_east``). Each bit is traced from ``east_in[i]`` through the three
stages and sits in the row of its pins, so the bus runs straight along the
channel. Each flop takes twice its width in its row (``pass_flop_pitch``),
so that the bus's wires can pass between the flops' pins. Packed side by
side, the west array overflowed at global route (run ``groute-top-4``).
The west array stands 21.6 um east of the west pins (``pass_hold_zone``).
Each ``east_in`` bit needs about 100 ps of hold delay at FF in front of it,
since its budget counts from the mean arrival and the 5% derates apply to
the whole clock path, and that gap holds the port buffers and the hold
buffers of each bit. With the array at the pins they filled its gaps, and
global route overflowed there again (run ``groute-top-5``). Left where
repair and legalization put them, they piled up against the pins, and the
bits' wires crossed there (44 of the 46 congested gcells of
``groute-top-6``). After hold repair, each bit's buffers are now set out
evenly along its own row between the pins and its flop
(``spread_pass_inputs``), and the first global-route pass has no congested
gcell in the west channel (run ``cts-top-11``).
The arrays are fixed during global placement and legalized with the
rest. The rest of the pass channel is left open, for the repeaters of the bus
and for the few cells of the AXI slave that spill south of the hub. A soft
blockage over it kept that logic from spreading, and global placement
diverged at 20% overflow. Soft blockages 4.32 um deep keep the spine clear
where the two SRAM channels open into it, since every bank signal enters the
spine there.

The column stage ``g_col[c].u_col`` is not fenced. Its result queues and
skid buffers connect to the two tiles of its column through about 450 pins,
so timing-driven placement puts it in the spine under its column, and the
placement record checks where each one lands. Fences were tried first, but the
placer's density for a fenced region came out negative (GPL-0302) next to the
row cuts, and the run diverged.

Spine track count
-----------------

The spine runs east-west, so its capacity is the horizontal M4 and M6 tracks.
M2 serves the cells, and M8 carries only power. The power straps in the top's
rows were chosen for this count. The rails reach M3 straps, the M3 straps reach
M4 straps, and the M4 straps reach the M7 straps through via stacks. A via
stack from the rails straight up to M5 would instead block the two M4 tracks
beside every rail at every strap it crosses, about a third of the M4 tracks
for any long route.

.. list-table:: Tracks per um of spine height
   :header-rows: 1

   * - Layer
     - Pitch (nm)
     - Tracks
     - Lost to power
     - Usable
   * - M4
     - 48
     - 20.83
     - 5.3% (a VDD and a VSS strap of 0.12 um every 10.8 um, 6 tracks each)
     - 19.72
   * - M6
     - 64
     - 15.63
     - 5.9% (via stack pads over each M4 strap, 5 tracks each)
     - 14.70
   * - total
     -
     - 36.46
     -
     - 34.42

At 70% use this gives 24.1 signals per um of height. The signals crossing
each column boundary of one spine half come from the column stage's ports.
The broadcast and the crossbar half-bus are shared by the three columns of a
half, and each column has its own result link, so the count falls off column
by column.

.. list-table:: Signals crossing the spine, one half
   :header-rows: 1

   * - Group
     - Hub to column 2
     - Column 2 to 1
     - Column 1 to 0
   * - broadcast, stall and reset
     - 76
     - 76
     - 76
   * - tile enables
     - 6
     - 4
     - 2
   * - crossbar half-bus (four words with valid and tile)
     - 276
     - 276
     - 276
   * - result links and handshakes (75 a column)
     - 225
     - 150
     - 75
   * - clock and scan
     - 10
     - 10
     - 10
   * - total
     - 593
     - 516
     - 439

The hub boundary sets the smallest height, 593 / 24.1 = 24.6 um, which we
round up to 24.84 um (46 rows). The starting utilization raises the spine to
36.18 um, where the hub boundary uses 48% of the tracks. With the 288-bit bus in the spine it would have been 881
signals and 36.6 um. The pass channel carries 288 signals and takes
12.42 um (46 rows). Its pins use the M4 and M6 tracks that the straps leave
free, bit ``i`` at the same height on both edges. Since ``6fe9e47`` the channel
has four M4 stripes a rail instead of one, for its static IR drop (see the
grid below); the floorplan's pin check still finds a free track for every
bit.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer and spacing
   * - ``fill_*``, ``res_*``
     - north, centred on the hub
     - M5, 0.096 um
   * - ``s_axi_*``, ``rst_n``, ``s_axi_aresetn``, ``clk``, ``axi_clk``
     - south, centred on the hub, ``clk`` and ``axi_clk`` in the middle
     - M5, 0.096 um
   * - ``scan_in``, ``scan_out``
     - south, each below the end of its chain, once the chains are stitched
     - M5, 0.096 um
   * - ``east_in``
     - west, in the pass channel
     - M4 and M6, free tracks in bit order
   * - ``east_out``
     - east, in the pass channel
     - M4 and M6, the heights of ``east_in``

Power grid
----------

The top routes signals on M1 to M7, with M7 vertical, and keeps M8 and M9 for
power. The grid is built by ``flow/msm_top/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of each rail (um)
     - Where
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - the top's rows
   * - M3
     - straps
     - 0.09
     - 3.6
     - the top's rows
   * - M4
     - straps
     - 0.12
     - 10.8, and four a rail in the pass channel's height
     - the top's rows
   * - M5
     - straps on the SRAM pins
     - 0.12
     - 2.16
     - over the SRAMs
   * - M6
     - straps
     - 0.288
     - 4.32
     - over the SRAMs
   * - M7
     - straps, landing on the tiles' M6 pins
     - 0.544
     - 10.8
     - whole die
   * - M8
     - straps
     - 1.6
     - 8.0
     - whole die
   * - M9
     - straps
     - 1.6
     - 8.0
     - whole die

The M6 to M7 vias use a cut pitch of 0.078 um, so the cuts stand 46 nm apart
where the rules want 45, and the M8 to M9 vias use 0.114 um. The platform gives
M8 and M9 no resistance, so the IR run sets them to 8.4 and 8.9 mohm/um.

The pass channel's three register windows and the port buffers at its ends
draw up to 5.6 W/mm2 (1.24 mW in its last 18 um at the east edge), close to the
SRAMs' density. With M3 straps every 5.4 um and one M4 stripe a rail across the
channel, the final top of ``signoff-top-2`` dropped 5.2% there, 31 mV of it
below M4. M3 now stands every 3.6 um a rail over the whole die, and three more
M4 pairs run in the channel's height alone; the project's IR run on that layout
with this grid read 2.13% and 1.31% (run ``ir-top-3``). M3 every 2.7 um read
2.02%, but each M3 strap puts a VIA23 on every rail, and at that pitch the
detailed placer found no site for some scan flops, whose M2 shapes it keeps
clear of those vias.

The plan asked for denser M7 to M9 straps over the hub, where the SRAMs draw
about 5 W/mm2. Since M8 and M9 carry no signals, they get that density
over the whole die (40% cover for the two rails together), and the hub gets
its M5 and M6 straps over the SRAMs. M7 keeps one pitch everywhere, because the
IR run shows the SRAMs well below the tiles and the vertical buses of the hub
need the M7 tracks.

The chip feeds the block through bump pads on M9. Each rail has 16 um pads on
a 50 um lattice centred on the die, and the VSS lattice is offset by 25 um in
both directions. The VDD lattice is centred on the hub, so a VDD pad sits over
the middle of each SRAM stack and VSS pads over the ends of the stacks. Each
pad feeds the rail at every crossing of its M8 and M9 straps under the pad.
``flow/msm_top/bumps.tcl`` writes these points from the floorplan as the
``[power]`` sources, which are copied into ``signoff/msm_top.toml`` whenever
the outline changes, and ``flow/msm_top/ir.tcl`` reads them from there, so
sign-off and the flow feed the grid at the same points.

Static IR drop
--------------

The top's share of the 3% drop is 2.5% (17.5 mV at 0.7 V). The check runs
``analyze_power_grid`` at the typical corner with an estimated load: 20 mW for
each tile, 3.5 mW for each SRAM and 0.45 uW for each of the top's own cells.
The tile figure comes from the first synthesis of the tile (45,700 cells,
13.1 mW at the typical corner with 10% toggle activity, before wires and the
clock tree) with 50% added. The analysis adds the libraries' own power to
these figures, so the run sets all toggling to zero and only leakage comes on
top. The tiles are fed through their M6 pins, so the drop inside a tile is the
tile's own 0.5%.

.. list-table:: Static IR drop (estimates)
   :header-rows: 1

   * - Run
     - Load
     - VDD
     - VSS
   * - first floorplan, tile outline of the planned size
     - 282.0 mW
     - 9.95 mV, 1.42%
     - 9.99 mV, 1.43%
   * - floorplan with the tile's abstract, spine at its track count
     - 282.5 mW
     - 7.95 mV, 1.14%
     - 7.50 mV, 1.07%
   * - placed top (59,179 cells), spine at 52% use
     - 308.6 mW
     - 12.0 mV, 1.72%
     - 11.3 mV, 1.61%

Every run is within the top's 2.5%. The worst nodes are over the tiles
midway between two pads and along the east and west edges, which are farthest
from the pad lattice. The SRAMs see about 4 mV (0.6%). The floorplan runs
leave out the top's own cells, which are not placed yet, and the placed run
includes them at 0.45 uW each, 27 mW in all.

Placement and global route
--------------------------

``flow/msm_top/place.tcl`` runs timing-driven global placement at a target
density of 0.62 with the tiles, the SRAMs and the pass-through arrays fixed.
It then stitches the scan chains, buffers the ports, repairs slew,
capacitance and setup at the slow corner, and legalizes. Each ``east_out``
buffer is moved beside its flop in the east array before the repair, because
the 288 buffers packed at their pins draw about 10 W/mm2 and set the top's
worst static IR drop (``ir-top-4``). Repeaters that repair
drops over a tile can be 60 um from the nearest row, so legalization may move
cells up to 1,000 sites and 400 rows. ``flow/msm_top/chains.tcl`` threads the
chains: chains 0 to 14 each take a stripe of the ``clk`` flops, west to east,
and three or four of the tiles' 48 chains, and chain 15 holds the 95
``axi_clk`` flops, so no chain changes clock. Each chain's ``scan_in`` and
``scan_out`` then move to the south edge below its first and last element,
on the nearest free track. At the hub, the ports of the outer stripes were
300 um from their chain ends, and the functional mode's 400 ps port budget
failed there (``place-top-8``).

The column stages land under their columns without a fence:

.. list-table:: Column stages after placement (x of 80% of their cells)
   :header-rows: 1

   * - Stage
     - Cells
     - x (um)
     - Tiles above (um)
   * - ``g_col[0]``
     - 1,367
     - 59.2 to 95.3
     - 1.1 to 85.3
   * - ``g_col[1]``
     - 1,367
     - 127.9 to 167.9
     - 87.5 to 171.7
   * - ``g_col[2]``
     - 1,367
     - 188.8 to 218.9
     - 173.9 to 258.1
   * - ``g_col[3]``
     - 1,367
     - 367.6 to 412.9
     - 330.5 to 414.7
   * - ``g_col[4]``
     - 1,367
     - 441.1 to 492.4
     - 416.9 to 501.1
   * - ``g_col[5]``
     - 1,367
     - 510.1 to 572.4
     - 503.3 to 587.5

Each stage leans towards the hub, where its broadcast, half-bus and result
link come from, and stays within its own column.

``flow/msm_top/groute.tcl`` routes the placed top globally on M2 to M7 and
reports the overflow inside the spine, the band between the two tile rows.

.. list-table:: Global route of the placed top
   :header-rows: 1

   * - Layer
     - Direction
     - Usage
     - Overflow
   * - M2
     - horizontal
     - 36.0%
     - 0
   * - M3
     - vertical
     - 22.4%
     - 0
   * - M4
     - horizontal
     - 39.9%
     - 0
   * - M5
     - vertical
     - 13.0%
     - 0
   * - M6
     - horizontal
     - 24.8%
     - 0
   * - M7
     - vertical
     - 11.3%
     - 0

No gcell overflows anywhere, the spine included. The congestion map is
busiest where the spine meets the hub, as the track count predicted.

Timing at this stage is estimated from placement and global routes, with ideal
clocks, at the slow corner. After placement the worst slack is -1,208 ps and
the total -1,957 ns, and on the global routes -1,247 ps and -2,540 ns. The
worst paths have three causes, none of them in the floorplan:

.. list-table:: Worst setup paths after placement (slow corner)
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``scan_en`` to the tiles' ``scan_en``
     - -1,208
     - the tile's view asks 1,172 ps of setup on ``scan_en``, and the flow
       times the scan enable within one ``clk`` cycle
   * - ``u_bank.grid_address`` from ``u_collect.writeback_banks``
     - -421
     - about 25 levels of logic between two registers in the hub
   * - ``u_bcast.core_ok`` to ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_arready``
     - -354
     - a ``clk`` register reaches the AXI outputs through logic, which leaves
       no time against their 889 ps output budget

Clock plan
----------

``clk`` enters at the middle of the south edge. The tree builder makes one
tree for it with the tiles' clock pins as macro sinks, and balances each pin
with the insertion delay that the tile's Liberty view gives, so the tiles'
registers and the top's own see the clock together. Buffers stand at most
30 um apart on the long nets and within 15 um of each branch point, and the
tree's wires are estimated on M5, where they are routed. The SRAM clock pins
are taken off before the tree is built. Afterwards each gets a BUFx12f of
its own on the net that feeds the leaf buffer of the nearest ungated
register, so the SRAMs are clocked with their interface registers rather
than on a separate macro tree, which the builder would clock well ahead of
them. A BUFx4 on the leaf net itself clocked them 50 to 140 ps after the
bank registers that feed them at FF, and with the SRAM's 50 ps hold time
that cost up to ten hold buffers on each of their inputs (run
``cts-top-6``).

``axi_clk`` has a tree of its own to the register block in the hub. Its
flops exchange data with the register block's ``clk`` flops every cycle, and
``clk`` reaches those late, because the top's registers are balanced to the
tiles' insertion delay. Delay buffers at the ``axi_clk`` root bring its mean
arrival within 30 ps of theirs, so the crossings between the two clocks need
no large hold padding. On the first trees this took a chain of 31 buffers
for about 790 ps at SS (run ``cts-top-1``).

A clock gate's enable must arrive ahead of the gate's own clock, which leads
the gate's registers by the depth of its subtree. The pass gate's 189
registers over 181 um of the hub and spine gave it a subtree about 340 ps
deep, and its enable, ten levels of logic from the register block's flags,
missed setup. Before the tree is built, every gate whose registers lie more
than 60 um apart (x plus y) is therefore cloned: its registers are cut in
halves across their longer side until each part lies within 60 um or holds
fewer than 32 registers, and each part gets a copy of the gate at its centre
with the same clock, enable and test enable. Each copy takes its enable
through a BUFx4f beside it, since the repairs may not rewire the pins of a
gate that the tree holds. On the rebuild of ``clean-7`` 39 gates gave 63
copies, and setup after CTS went from -117.8 to -34.3 ps on the same
placement, with the tree 89 ps shorter at SS (run ``gate-clones-1``).

The builder hangs the clock gates on the tiles' tree, next to the tiles'
clock pins, and balances whole gated subtrees only coarsely, so they arrive
together but up to 165 ps before or 90 ps after the mean. After the tree, the
balancing step finds the topmost tree cells under which every register is
early or every register is late. An early one gets delay buffers in front of
it. A late one is connected to the input of its parent buffer, so that it
skips a buffer. Cells above a tile's clock pin are left alone. This brings the
registers to about -60 to +50 ps around the mean at SS (runs ``cts-top-4``
and ``cts-top-5``). A clock gate never moves up, since its enable would then
have to arrive earlier, and a subtree may move up to a parent within 100 um,
which lets the west pass-through stage reach the mean. The clock cells are
held (``dont_touch``) during the repair that follows, so that it leaves the
balanced arrivals alone (run ``cts-top-6``).

The pass-through registers have a clock branch of their own. The builder
reached their three windows in the pass channel only through the register
tree's far ends, crossing the south tile row with wire buffers up to 131 um
apart, and left them the farthest port registers, up to 75 ps after the mean
(run ``cts-top-13``). They are taken off before the tree is built.
Afterwards each window gets leaf buffers (BUFx8) of at most 24 registers
each, taken in order along the channel, and a root buffer (BUFx24) at its
middle. The roots hang on BUFx24 chains along the channel, a buffer every
40 um, from a splitter over the window nearest the ``clk`` pin; the hub
window, which has no chain, gets delay buffers at its root until it
arrives with the other two. The splitter then hangs on the ``clk`` delay
chain at the latest net that arrives no later than the mean less the
branch's own latency, through a trunk of the same buffers down to the
channel, and delay buffers at the splitter make up the rest. The balancing
step treats the branch like the rest of the tree. On the placement of
``place-top-14`` this took 66 buffers, put the windows 8 to 11 ps before the
mean before balancing, and left the port registers -14.1 to +6.7 ps around
the mean at SS and -7.9 to +11.2 ps at FF after it, where the builder's own
tree had left them -15.3 to +74.6 ps and -11.4 to +67.3 ps (run
``cts-top-14``).

Three steps keep the tree's slew down. Legalizing the tree's buffers in the
hub moves some clock gates away from their subtrees' root buffers, and an
ICGx1 then drove up to 43 um of wire at about 120 ps of slew: a gate whose
output reaches a load more than 15 um away after legalization gets a
BUFx12f beside it. The long-wire repair of the tree puts in small buffers
(BUFx3 to BUFx6f) where the tree crosses macros, some of which then drive
up to 145 um: they take the tree's BUFx12f. The balancing step moves a net's
registers up to the net above when they all arrive late, but an SRAM's
clock pin stays on its own buffer, since moved up it hung on a 150 um tree
net at up to 129 ps of slew and left its buffer driving nothing (run
``cts-top-14``).
