Fussen-MSM flow
===============

The block is built in two levels. The pair tile ``msm_tile`` is synthesized,
placed and routed once, and its abstract (LEF and one Liberty view per corner)
is placed twelve times in ``msm_top``. Both levels go through the same small
flow: Yosys for synthesis, OpenROAD scripts for each physical stage, and make
to run them. Everything is built under ``build/``, one folder per level.

Stages
------

Each stage is one script, run from the repository's root. A stage reads the
previous stage's database from ``build/<level>/`` and writes its own. make
reruns a stage only when the hash of its inputs (scripts, constraints, RTL and
the previous database) differs from the stamp stored beside its output.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes
   * - ``synth-tile``, ``synth-top``
     - ``flow/synth/synth.tcl``
     - the RTL named in ``designs/msm_tile.json`` or ``design.json``
     - ``synth.v``, cell counts per unit
   * - ``floorplan-tile``, ``floorplan-top``
     - ``flow/<level>/floorplan.tcl``
     - ``synth.v``
     - ``floorplan.odb``: scan swap, die and rows, taps, pins, power grid
   * - ``place-tile``, ``place-top``
     - ``flow/<level>/place.tcl``
     - ``floorplan.odb``
     - ``place.odb``: global placement, scan stitch, repair, detailed placement
   * - ``ir-top``
     - ``flow/msm_top/ir.tcl``
     - ``place.odb``
     - static IR drop with estimated currents
   * - ``cts-tile``
     - ``flow/msm_tile/cts.tcl``
     - ``place.odb``
     - ``cts.odb``: clock trees, arrivals trimmed, setup and hold repair
   * - ``tree-top``
     - ``flow/msm_top/tree.tcl``
     - ``place.odb``
     - ``tree.odb``: wide clock gates cloned by location, clock trees, SRAM
       clock pins on the register tree, the pass-through registers' branch
   * - ``cts-top``
     - ``flow/msm_top/cts.tcl``
     - ``tree.odb``
     - ``cts.odb``: subtrees balanced to the mean, ``axi_clk`` aligned, setup
       and hold repair
   * - ``groute-tile``, ``groute-top``
     - ``flow/<level>/groute.tcl``
     - ``cts.odb``
     - ``groute.odb``: global routes, repair on the routes, congestion;
       at the top, overflow up to ``groute_overflow_limit`` goes on to
       detailed route, and more stops the stage
   * - ``gclose-top``
     - ``flow/msm_top/gclose.tcl``
     - ``groute.odb``
     - ``gclose.odb``: a new global route, setup, hold and slew repaired on
       it, the changed cells legalized and their nets routed again; any
       overflow stops the stage
   * - ``droute-tile``, ``droute-top``
     - ``flow/<level>/droute.tcl``
     - ``groute.odb`` (tile), ``gclose.odb`` (top)
     - ``droute.odb``: detailed routes
   * - ``route-tile``, ``route-top``
     - ``flow/<level>/route.tcl``
     - ``droute.odb``
     - ``route.odb``: fill of every Vt, placement and antenna checks
   * - ``eco-tile``, ``eco-top``
     - ``flow/<level>/eco.tcl``, ``flow/common/eco.tcl``,
       ``flow/common/eco_apply.tcl``
     - ``route.odb``
     - ``eco.odb``: cells on paths within 2 ps of failing moved one Vt
       faster, with the routes kept; the clock network stays, except a clock
       gate whose enable is the failing endpoint, which moves one Vt faster
       for its lower gating setup. Both levels time SS and FF together. The
       tile runs four rounds of 50 endpoints, then gives each endpoint with
       less than 3 ps of hold slack slower cells of the same footprint on its
       path (one Vt slower, or a buffer to the hold buffer of its width where
       every via the routes drop on its M1 pins lands on the new cell's pin,
       clear of its other M1 shapes), keeping a swap only where the setup
       slack at the cell stays over 10 ps; the apply session checks the fit
       again on the routed database and stops where it fails. The top runs
       six rounds of 1,000 endpoints and undoes a swap that leaves less than
       5 ps of hold slack at the cell's output, since its hold cells sit on
       the failing paths, and then takes the same hold step as the tile
   * - ``final-tile``, ``final-top``
     - ``flow/<level>/final.tcl``, ``scripts/stream_gds.py``
     - ``eco.odb``
     - ``final.odb``, DEF, netlist, SPEF, layout picture, ``final.gds``
   * - ``early-views-tile``
     - ``flow/msm_tile/abstract.tcl``, ``scripts/lib_tables.py``,
       ``scripts/lef_cover.py``
     - the tile's ``groute.odb``, with the parasitics estimated on its
       global routes
     - ``early/msm_tile.lef``, ``early/msm_tile_SS.lib``, ``_TT.lib``,
       ``_FF.lib``, one corner a session: the views that the top's
       floorplan and placement read while the tile is routed
   * - ``abstract-tile``, ``views-tile``
     - ``flow/msm_tile/abstract.tcl``, ``scripts/lib_tables.py``,
       ``scripts/lef_cover.py``
     - the final layout and its SPEF
     - ``msm_tile.lef``, ``msm_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``, one
       corner a session, and SDC, GDS, netlist and the timing reports of
       each corner; the top's clock trees and every later stage read these.
       Each clock-to-output arc is the output's longest path at SS and its
       shortest at TT and FF, timed without the derates in the corner's
       session (``view-arcs-1``).
       The LEF's obstructions cover each occupied layer up to the tile's
       outline, so the early and the final LEF are the same file, which
       ``tree-top`` checks before it runs
   * - ``views-top``
     - ``flow/msm_top/abstract.tcl``
     - the final layout
     - ``msm_top.lef``, Liberty of each corner, SDC, GDS, netlist

``make early-tile`` and ``make early-top`` run the sign-off command on the
placed database with ``--early``. ``make checks`` runs the project's own
scripts (utilization, SLVT share, gated flops, floorplan and scan targets).
``make ci-flow`` takes the tile through global placement and scan stitching,
then runs the tile checks and the early sign-off on that database. ``make
ci`` adds the lock, design and bench checks of both levels, the top's
synthesis and its early sign-off on the netlist, and ends on a line of
passed and failed steps. make writes nothing outside ``build/``, runs one
stage at a time, and ``THREADS`` sets the thread count of every tool.

``make signoff`` rebuilds both levels from an empty build folder, signs
both off and runs the own checks, in two lanes whose pinned thread counts
add up to the machine's 15 cores:

.. list-table::
   :header-rows: 1

   * - Tile lane
     - Top lane
     - Threads
   * - synthesis to global route, early views
     - (waits)
     - 10
   * - detailed route to final views
     - top synthesis, floorplan and placement on the early views
     - 10 and 5
   * - sign-off
     - clock trees and global route on the final views
     - 6 and 9
   * - (ended)
     - detailed route, ECO, final layout
     - 14
   * -
     - views, beside the sign-off
     - 3 and 12
   * -
     - own checks
     - 14

The views of each level are written for SS, TT and FF in three sessions
side by side. Each step writes its log, exit code, start and end to
``build/signoff-run``; a step whose input step failed is skipped and
counted, and the last lines give the timeline and both verdicts. The early
views' clock insertion and pin timing lie up to 49 ps from the final ones
(the tile's estimate of its clock tree is slower than its extraction), so
they steer only the top's placement, and the clock balance, the repairs and
every timing report of the top use the final views.

The procedures in ``flow/common/checks.tcl`` stop a stage with an error on a
warning while the SDC is read (a name that matches nothing, for example), on
an unconstrained endpoint or unclocked register, on a macro that is not
fixed, legal and inside the core, and on a supply pin that is not on a supply
net. The tile's floorplan runs the last two, and its placement all four right
after global placement, which is where the CI flow stops.

Synthesis
---------

Synthesis reads the RTL with ``read_slang`` and keeps the level's units as
separate modules through mapping, so that the report counts cells per unit.
The netlist is flattened before it is written. At the top, ``msm_tile`` and
``fakeram_256x64`` stay black boxes: the SRAM comes from its Liberty, and the
tile from ``msm_tile_ports.v``, a port-only view that the tile's synthesis
writes from its netlist. The top reads that view in place of the tile's own
files, because the reader elaborates the insides of a black box too.

Every flop maps to ``DFFHQNx1_ASAP7_75t_R``, the RVT flop whose scan twin
``SDFHx1`` the floorplan swaps in. The don't-use list holds every other flop
(``DFFHQx4`` among them), the latches, the scan flops, the clock gates and
the small ``xp`` cells. The clock gates come only from ``msm_icg``, which
instantiates ``ICGx1_ASAP7_75t_R``. Logic is mapped by ABC for delay at
889 ps, over RVT, LVT and SLVT at the slow corner, with no adder map and no
ABC pass before it. Flops take the names of their RTL register bits, which
the equivalence check matches.

Constraints
-----------

Each level has a functional and a shift SDC in ``constraints/``. Times are in
ps and loads in fF. Both modes derate cells and nets by 5% early and late.
The SRAM, which has only a typical view, takes 10%. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. Port delays count from
the mean clock arrival at the level's registers (``at_mean_arrival``), so
they hold before and after the clock tree.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - 889 ps
     - 10 ns
     - 27 ps, 8 ps
   * - ``axi_clk`` (top only)
     - 1,778 ps
     - 10 ns
     - 27 ps, 8 ps

``axi_clk`` is the chip's divide-by-two of ``clk`` and arrives on its own
port with its rising edges aligned to those of ``clk``. We define it as a
second clock from time 0 on its port, with the same source latency as
``clk``, so every path between the two is timed as an ordinary synchronous
path. The limits name the pair as related clocks.

``scan_en`` is held at 0 by case analysis in the functional mode. The shift
mode times it like every other input, with its 4 ns budget, from the port to
the SE pin of every scan flop and clock gate. The flow reads the functional SDC
with ``scan_en`` free (``flow_scan_free``), so that port buffering, repair and
the tile's timing views also see the scan enable tree and the shift paths.
There the port's input delay is 0, so the tree is timed within one ``clk``
cycle from the clock edge and no exception is needed (run record
``place-tile-6``). The top's functional hold repair reads ``scan_en`` held,
which keeps the SI pins' hold checks. At both levels, each repair after the
tree and after global route then reads the shift SDC over the functional one
and repairs setup and hold there, which covers the enable's own paths to the
SE pins, and every stage report and the final timing give the shift mode's
worst slacks.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``fill_*``, ``res_*``
     - ``clk``
     - 400 ps
     - 4 ns
   * - ``east_in``, ``east_out``
     - ``clk``
     - 356 ps
     - 4 ns
   * - ``s_axi_*`` with ``s_axi_aresetn``
     - ``axi_clk``
     - 889 ps of 1,778
     - 4 ns
   * - ``rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 400 ps
     - 4 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - 400 ps
     - 4 ns

Scan chain 15 holds the ``axi_clk`` flops, so no chain changes clock, and its
ports count from ``axi_clk``.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port is registered on both sides: in the tile by its port
registers, and at the top by the column stage that serves the two tiles of a
column. Each port path therefore runs from a register at one level to a
register at the other, and the period is split between the two levels. The
tile's SDC gives the column stage 589 ps of each path as input and output
delay, which leaves the tile 300 ps, both counted from the mean clock
arrival. The same figures stand as the tile's port limits in
``signoff/msm_tile.toml``. In shift, every tile port has 4 ns, as at the top.

The split follows what each side has to do. Inside the tile, a port path is a
single hop between the pin and a port register placed near it. On the placed
tile at the slow corner, the worst output (``rs_valid``) takes 228 ps from
the clock: 113 ps from clock to QN of the stall register, the gate that
qualifies the valid with the stall, and the port buffer into 10 fF. The worst
input (``bc_cmd[2]`` into ``u_port.bc_valid_q``) takes 214 ps after the pin
plus 41 ps of setup, because six cells of command decode sit in front of that
port register. With the 27 ps uncertainty both fit in 300 ps, with 15 to
45 ps left for port registers that sit off the tile's mean clock arrival
(the limit is 30 ps), so the tile has no room to give. The column stage's
side is longer: the clock to output of its register, a wire across half the
spine and along the tile's pin group (up to about 65 um, with one or two
repeaters), the fan-out of one broadcast register to the north and the south
tile, and on the way back the credit, queue and skid-buffer logic in front of
its register. That
comes to roughly 300 to 400 ps, which 589 ps covers with margin at the top,
where the tile's Liberty view stands in for the tile's side.

Tile floorplan
--------------

The tile's outline was fixed at RTL freeze (84.240 x 117.720 um), and the
floorplan places it as given (``die_size`` in the tile's configuration). The
core inside it is a whole number of row pairs (0.54 um) high and a multiple
of 0.432 um (eight sites, nine M5 tracks) wide, with a margin of 0.864 um
east and west and 1.08 um north and south, and the script stops when either
is not. It also stops when the cells after the scan swap fill the core
further than one point from 58%, so a change upstream of the floorplan shows
up there, and not only in the outline goal at sign-off.

The outline was sized at freeze from the cell area at 58% and an aspect
ratio (height over width) of 1.4. The aspect ratio comes from the top's
outline of about 2:1: two rows of six tiles, a hub of three SRAM columns
(about 70 um with its channels) and a spine of about 50 um give a top about
6 W + 90 um wide and 2 H + 50 um high, which is 2:1 at H = 1.4 W for the
tile's area.

.. list-table:: Tile sizes at the current RTL
   :header-rows: 1

   * - Item
     - Value
   * - synthesized cells
     - 35,677
   * - cell area, scan flops included
     - 5,507 um2
   * - core
     - 82.512 x 115.560 um (214 row pairs)
   * - die
     - 84.240 x 117.720 um
   * - taps and end caps
     - 645 and 856, every 25 um of each row

The tile is placed twelve times, the north row in R0 with its pins facing
south and the south row mirrored (MX), so every signal pin, the clock
included, sits on the tile's south edge on M5. The pins are grouped by
interface in the order the column stage needs them: the straps at the west
end, then the crossbar input, then the broadcast with the stall, clock, reset
and scan enable in the middle, and the result group in the east. The scan
pins of each chain stand at the two ends of its quarter of the edge, where the
chain starts and ends (see Scan). Pins keep to M5 tracks clear of the M5
power straps.

The power grid has M1 and M2 rails on every row, M5 straps (0.12 um, 5.4 um
pitch) and M6 straps (0.288 um, 5.4 um pitch). The M6 straps are the tile's
power pins, where the top's M7 straps land. Taps (``TAPCELL_ASAP7_75t_R``)
stand every 25 um in each row, within the kit's 30 um.

Placement
---------

Placement runs at the slow corner: timing-driven global placement, the scan
stitch, port buffers, ``repair_design``, ``repair_timing`` for setup,
detailed placement, a second ``repair_timing`` and detailed placement for what
legalization cost, and mirroring. We stitch the chains right after global
placement rather than after detailed placement, so that the chain nets and
the scan ports are buffered and repaired with the rest, and so that the CI
flow, which stops after global placement, has complete chains to check. The
stitch follows the placement, and detailed placement moves cells by a few um
at most.

The stage writes ``place.odb``, its netlist, the worst paths and a layout
picture. The target at this stage is a placed WNS no worse than -45 ps at the
slow corner.

Scan
----

Every flop is a scan flop ``SDFHx1_ASAP7_75t_R``, swapped in by an odb script
after synthesis with the same instance name, its SE pin on ``scan_en``. The
cell has only QN, so every chain inverts at each flop. The tile has four
chains. The stitch sorts the flops from west to east and gives chain k the
k-th quarter, from ``scan_in[k]`` to ``scan_out[k]``. Inside its stripe a
chain walks an even number of columns about 6 um wide, up the first and down
the next, so it starts at the south-west corner of its stripe and ends at the
south-east corner. The floorplan puts ``scan_in[k]`` and ``scan_out[k]`` on
the south edge at a tenth and nine tenths of the k-th quarter, next to those
corners, which keeps every scan wire short.
The RTL ties ``scan_out`` low, and the stitch removes the tie cells. Every
clock gate's SE pin is driven by ``scan_en`` in the RTL.

At the top the chains are stitched the same way at placement and ordered
again by clock once the tree is balanced (``order_chains_by_clock``): each
clk chain keeps its members and both ends, and its flops are grouped by the
net on their clock pins, in the order in which the chain first reached each
group. Stitched by location alone, neighbours on a chain hang on different
gated subtrees, and hold repair after the tree needed 14,900 buffers without
meeting hold; ordered by clock it needed 8,157 and met it (runs
``cts-top-9`` and ``cts-top-10``).

The top's hold repair may use the kit's delay buffers HB1xp67 to HB4xp67,
which the don't-use list bars with the other ``*xp*`` cells. The repair
stages free them for the hold step alone (``hold_cells``). Repair picks
HB4xp67, which at FF gives about 2.5 times the delay of a BUFx2 for 1.4
times its area. On the same balanced tree it placed 3,895 hold cells where
it had placed 8,157 BUFx2, and hold after legalization went from -14.4 to
+0.2 ps (runs ``cts-top-10`` and ``cts-top-11``).

At global route, a hold cell that repair put in and that leaves its
output short of setup (under 5 ps) while over 10 ps clear in hold is
resized to the delay buffer or buffer that leaves the most setup slack with
the hold margin kept. On the clean clone's database, repair had put a BUFx2
in front of 22 loads of the result-ready net and cost up to 99 ps of setup
there (run ``clean-3``). The hold endpoints that repair leaves under its
10 ps margin then get delay cells of their own, each in front of the input
on its failing path with the most setup slack, so that where the short path
that fails hold and the long path that sets up part before the endpoint,
the delay lands on the short branch. The paths between ``clk`` and
``axi_clk`` and from input ports lost up to 24 ps of hold from the
global-route estimates to the routed layout (``rst_n`` into
``u_csr.core_ok``: +7.0 ps before, -16.7 ps after; run ``droute-top-3``),
so their endpoints are padded to 30 ps, and a cell is taken back where it
leaves less than 20 ps of setup slack. On the clean clone's database the
trim resized 41 cells and the wide pads kept 180 cells (run
``groute-top-10``). Routed, that database missed hold at one endpoint by
1.1 ps at FF after the ECO, where the layout before missed at 16 (run
``clean-4``). Its setup went from -78.4 ps at global route to -64.4 ps on
the routed wires and -48.6 ps after the Vt swaps, and the three misses
left include one that no stage repairs: the top's input buffer on a scan
input drives 37 fF of wire into a tile's pin, since the tile's Liberty
view gives its pins no slew limit.

At the top, the hold repair, pads, pass-input spread and the last slew
repair of the global-route stage all follow its setup repair, and none of
them looks at setup again, so the stage can end far below the slack that
its setup repair reached (-13.6 ps after that repair, -69.5 ps at the end;
run ``groute-top-14``). The closing stage (``gclose-top``) routes the
placement again and repairs setup with buffer removal off, since removal
takes out hold pads as setup moves. It then resizes delay cells on paths
still short of setup, repairs the hold misses under 10 ps, the shift mode
and slew, and moves only the cells that it changed (run ``gclose-1``).

The sign-off configuration lists scan under ``[[inserted]]``, holding
``scan_en`` at 0 and naming ``scan_in*`` and ``scan_out*`` as rewired ports.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Fails when
   * - ``scripts/utilization.tcl``
     - cell area over the core after the scan swap; at the top, its own
       cells, each tile's cells and the SRAMs over the top's core
     - further than one point from 58% (tile) or 52% (top)
   * - ``scripts/slvt_share.py``
     - SLVT cells over all kit cells of a level's netlist
     - above 32%
   * - ``scripts/gated_flops.tcl``
     - flops whose clock comes from a clock gate through buffers only; the
       top adds each tile's flops for every copy
     - below 90%
   * - ``scripts/check_floorplan.tcl``
     - placed utilization, keep-outs around macros, pin edges and layers,
       macro orientation, scan chains traced from ``scan_in`` to
       ``scan_out``, routing and supply layers against the limits
     - any miss

``check_floorplan.tcl`` reads the level's ``flow/<level>/config.tcl`` for its
targets. Besides ``signal_layers``, ``clock_layers`` and ``scan_chains``,
which the flow uses too, a level's configuration sets:

.. list-table::
   :header-rows: 1

   * - Setting
     - Meaning
     - Tile
   * - ``core_utilization``
     - starting utilization after the scan swap
     - 0.58
   * - ``utilization_band``
     - placed utilization allowed, in percent, after repair and port buffers
     - 56 to 68
   * - ``pin_sides``
     - port patterns and their die edge, first match wins
     - every port on ``bottom``
   * - ``pin_layers``
     - layers that signal pins may use
     - M5
   * - ``macro_orientations``
     - instance patterns and the orientations allowed for them
     - none
   * - ``macro_halo``
     - keep-out around each macro in um, free of standard cells (taps aside)
     - not set
