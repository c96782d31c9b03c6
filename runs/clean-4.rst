clean-4: make signoff from a clean clone, through both sign-off runs and the own checks
=======================================================================================

The clean clone of ``clean-3`` held the top's global route of
``groute-top-10`` with a stamp equal to the committed flow's inputs. It was
pulled to ``839b52a`` and ``make signoff THREADS=13`` started. The flow that
built both levels is that of ``839b52a``; the later commits of this record's
landing change no stage input (``scripts/flat_timing.tcl``, the
``checks-final`` target, documents and records).

What ran
--------

* ``make build/msm_tile/final.gds``: the tile's ECO, final and GDS ran again
  (``4337ff9`` had changed ``flow/common/eco.tcl``, a refactor). The ECO
  made the same two swaps as ``eco-tile-3``, and ``final.odb``, the netlist,
  the LEF and the three Liberty views came out identical; the GDS differs
  from that of ``signoff-tile-9`` only in its date records. Every top stage
  up to global route stayed up to date.
* ``make build/msm_top/final.gds``: detailed route, route, ECO, final and
  GDS of the top (below), then ``make views-top``.
* The tile's sign-off (``signoff run -j 2 signoff/msm_tile.toml``, its own
  ``--out``) ran beside the top's detailed route on the tile's final
  layout, so that the top's run could start as soon as the views were done.
  When ``make signoff`` reached its tile step it was stopped, the finished
  run was moved to ``build/signoff/msm_tile``, and the remaining steps ran
  by their own commands: the top's sign-off (``-j 12 --record``), then
  ``make scan-tile scan-top reset-check``, ``make checks-final``, ``make
  flat-timing``, the four ``signoff run --only power -D power_run=...``
  runs of ``make power-runs`` (the tile's two beside the route) and ``make
  power-ratios``. No step of ``make signoff`` failed before it was stopped.

Detailed route (``droute-top-4``, 9,016 s, 25.0 GB peak, 13 threads)
--------------------------------------------------------------------

Violations after each iteration (``build/msm_top/droute.log``)::

    0th optimization        25,936   39 min
    1st optimization         3,991   51 min
    2nd optimization         2,800   34 min
    3rd optimization            74   20 min
    4th guides tiles             0    2 min

Wire 1,020,921 um, 778,640 vias. ``route-top`` (36 s): fill placed, 0
antenna violations. Nothing else big ran beside the route (the tile's
sign-off on 2 cores and, later, two power runs), and memory stayed below
36 GB of 47.

ECO (``eco-top-3``, 505 s, 3.4 GB)
----------------------------------

``eco-top`` on the extracted routes, SS and FF::

    eco hold: routes fit a hold buffer at 4160 of 6799 buffers
    before the swaps: setup: worst -64.4 ps, 296 failing endpoints, total -4870.4 ps
    before the swaps: hold: worst -1.0 ps, 1 failing endpoints, total -1.0 ps
    eco: 1446 swaps, 38 undone for hold
    eco hold: 19 endpoints under 3.0 ps, 9 swaps, 2 undone
    after the swaps: setup: worst -48.6 ps, 3 failing endpoints, total -80.6 ps
    after the swaps: hold: worst -1.1 ps, 1 failing endpoints, total -1.1 ps

The hold cells of ``00f25d4`` held: the routed top misses hold at one
endpoint by 1.1 ps, where ``eco-top-2`` had 16 endpoints to -16.7 ps. The
global route's -78.4 ps became -64.4 ps on the routed wires and -48.6 ps
after the Vt swaps. ``final-top`` 126 s, ``gds-top`` 74 s, ``views-top``
648 s.

Clock tree on the final layout (``final.log``)::

    SS: mean arrival 945.3 ps over 14417 registers (-35.2 to +48.3), 982 port registers -20.8 to +28.4 ps
    TT: mean arrival 715.0 ps over 14417 registers (-28.4 to +38.2), 982 port registers -16.4 to +28.2 ps
    FF: mean arrival 585.4 ps over 14417 registers (-24.7 to +32.5), 982 port registers -14.5 to +32.3 ps
    SS: clock slew: worst 76.9 ps at wire19719/A, 21 of 20895 clock network pins over 60 ps

The port registers are within 30 ps of the mean at SS and TT and 2.3 ps
over it at FF (``u_pass_east.stored[5]``). The final stage's own hold
report, which leaves ``scan_en`` free in one session, reads -55.0 ps from
``scan_en`` into the register block's address flops; sign-off times each
mode with its own constraints and finds +3.6 ps at SS.

Tile sign-off (``signoff-tile-10``, 6,370 s on 2 cores beside the route)
------------------------------------------------------------------------

::

    SIGNOFF PASS msm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    figures: ... power_mw=9.122 period_ns=0.889 setup_slack_ns=0.005899 hold_slack_ns=0.002355 ...

The record check passed against ``runs/signoff.csv`` (23 of 23 items), so
the tile's recorded figures stand.

Top sign-off (``signoff-top-4``, 3,150 s on 12 cores, 14.6 GB)
--------------------------------------------------------------

``signoff run -j 12 signoff/msm_top.toml --record``, every check, both
modes, with the tile's run above in the build folder::

    SIGNOFF FAIL msm_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   slew/func/SS and slew/shift/SS: 5 pins over; worst _44779_/A 0.3362 ns (at most 0.32), place15710/A 0.3349 ns
    FAIL  slack        setup/func/SS: -0.047304 ns, scan_in[6] to g_tile[8].u_tile/scan_in[1]; 3 of 31932 endpoints miss, by 0.07801 ns in all
                       hold/func/FF and shift/FF: -0.001144 ns, u_csr.pairs_high[30]/QN to u_csr.pairs_high_held[31]/D; 1 endpoint
    PASS  routing, drc (343 of 1,711 windows, 0 violations), lvs, equiv, rtl, bench (15), gatesim (22), coverage 99.75/98.82,
          mutants 96.7% and 90% (survivors 3, 98, 103), power 210.67 mW, ir (VDD 2.33%, VSS 1.65%), clocks, levels, goals

* ``levels`` passes, with the tile's run of the same GDS in the build folder,
  and ``power_mw`` (210.67 mW) now counts each tile at its own run's
  9.122 mW.
* The clocks check passes: port registers 28.4 ps from the mean at SS, 32.3
  ps at FF (its limit is 44.45 ps), register clock slew 59.3 ps at TT.
* Setup: the three misses are ``scan_in[6]`` into tile 8's ``scan_in[1]``
  (-47.3 ps), ``rst_n`` into the collector's output clock gate (-18.4 ps)
  and SRAM 6's read data into ``u_collect.res_data[90]`` (-12.4 ps). The
  first is a wire: the top's input buffer (BUFx6f) drives 37.4 fF to the
  tile's pin, 118 ps of wire and 358 ps of slew at the pin, which no repair
  buffered, since the tile's Liberty pin has no slew limit of its own. In
  the func mode the scan input reaches only the scan flops' SI pins, but
  the tile's view times it like any input.
* Hold: ``u_csr.pairs_high_held[31]`` at FF, -1.1 ps, through two RVT
  cells (an OAI21 and an AOI21), so the ECO's hold step found no slower
  cell of the same footprint; the capture clock arrives 82 ps after the
  launch clock there.
* Slew: one net, ``tile_enable[1]`` (INVx1 ``_62419_``), at 330 to 336 ps
  on its five pins after extraction; the global route's repair had left it
  under 320 ps on the estimate.

Own checks (``checks-own-6``)
-----------------------------

Scan shift and reset (``make scan-tile scan-top reset-check THREADS=2``,
beside the top's sign-off)::

    scan_shift: 6480 of 6480 scan flops on 4 chains of msm_tile ... PASS
    scan_shift: 92273 of 92273 scan flops on 16 chains of msm_top
    scan_shift: 7698 shift cycles, 301 s in all, 28 s of shift
    scan_shift: PASS
    reset_check: 8 passed, 0 failed (top-final 194 s: every control output known over 401 cycles)
    reset_check: PASS

Utilization, SLVT and gated flops (``make checks-final``)::

    utilization: 58.2% (own cells 5550.1, core 9535.1 um2), target 58% within 1 points  PASS
    utilization: 52.1% (own cells 9072.3, 12 x fakeram_256x64 8426.9, 12 x msm_tile 69186.7, core 166439.4 um2), target 52% within 1 points  PASS
    slvt_share: 6.6% SLVT of 41372 cells (RVT 35338, LVT 3318, SLVT 2716), limit 32%  PASS
    slvt_share: 5.0% SLVT of 62275 cells (RVT 48115, LVT 11037, SLVT 3123), limit 32%  PASS
    gated_flops: 98.7% behind clock gates (own 13399 of 14513, 12 x msm_tile 6470 of 6480), limit 90%  PASS

Slew at the tiles' input pins (``make tile-pin-slew``, added after the
setup miss above showed a 358 ps edge at a tile pin that no check had
flagged; run on the same final top)::

    tile_pin_slew: func SS: 1860 tile input pins, worst 366.0 ps at g_tile[8].u_tile/scan_in[1], 6 over 320 ps
    tile_pin_slew: func SS: miss: 353.0 ps at g_tile[11].u_tile/xb_data[53] (and 4 more on tile 11's xb_data)
    tile_pin_slew: func FF: 1860 tile input pins, worst 348.1 ps at g_tile[8].u_tile/scan_in[1], 1 over 320 ps

At SS 125 pins are over 200 ps. The tile's views give the pins no slew
limit, so the global route's repair never buffered these nets, and their
scalar constraints hide what a slow edge costs inside the tile.

Flat timing (``make flat-timing`` with the script of ``250619f``, both
levels' final netlists from the sign-off runs' ``layout/final.v``, each
tile copy's SPEF by ``read_spef -path``; 391, 413, 300 and 305 s)::

    func SS:  setup WNS -90.7 ps, TNS -127.0 ps;  hold WNS -42.9 ps, TNS -428.8 ps
    func FF:  setup WNS 106.9 ps;                 hold WNS -38.0 ps, TNS -21587.8 ps
    shift SS: setup WNS 5218.7 ps;                hold WNS 9.1 ps
    shift FF: setup WNS 5607.2 ps;                hold WNS 12.2 ps
    each session: 4 unloaded input ports, no wire to annotate: s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]
    flat_timing: FAIL, 2 of 4 sessions failed

Every net is annotated now: the SRAM clock buffer that drove nothing is
gone (``059826b``), and the four unread address inputs are listed as
unloaded. Both shift sessions pass. The setup miss is the sign-off's
``scan_in[6]`` path seen through the tile: the top's wire into tile 8
takes 207.5 ps to the first of the tile's hold buffers on its scan input
(``g_tile[8].u_tile/hold8998``), and five BUFx2 hold cells follow before
``u_port.xb_data_q[28]/SI`` (-90.7 ps; ``scan_in[14]`` into tile 11,
-15.6 ps, is the other). Sign-off times the same path to the tile's pin
against the setup that the tile's view asks (-47.3 ps). The hold misses
are all at input ports (``rst_n`` -42.9 ps at SS into ``u_csr.core_ok``,
``res_ready``, ``east_in`` and ``fill_data`` -38 ps at FF), where the
port budgets count from the mean clock arrival over both levels'
registers, which lies later than the top's own; the top's own sign-off
meets hold on all of them.

Power ratios (``make power-ratios``: the workload from each level's
sign-off run above, idle and quarter load from ``signoff run --only power
-D power_run=...`` on the same layouts, the tile's two on 1 core each
beside the route and the top's two on 6 cores each after its sign-off)::

    power_ratios: top workload: 21.315 mW of standard cells (210.671 mW in all, 189.357 mW of macros)
    power_ratios: top idle: 10.198 mW of standard cells (199.519 mW in all, 189.321 mW of macros)
    power_ratios: top quarterload: 13.668 mW of standard cells (203.024 mW in all, 189.356 mW of macros)
    power_ratios: tile workload: 9.122 mW; idle 0.718 mW; quarterload 9.169 mW of standard cells
    power_ratios: block workload: 130.778 mW of standard cells
    power_ratios: block idle: 18.810 mW of standard cells
    power_ratios: block quarterload: 47.635 mW of standard cells
    power_ratios: idle is 14.4% of full load, limit 15%, met
    power_ratios: quarterload is 36.4% of full load, limit 40%, met
    power_ratios: PASS

The SRAMs' power is only what their typical Liberty view states, so the
top's figures are estimates; the ratios leave the macros out.

Outline
-------

The clean rebuild's top die is 589.248 by 285.660 um, one row pair (0.54
um) lower than the 589.248 by 286.200 um that the RTL freeze declared. The
floorplan sizes the spine so that the cells of both levels and the SRAMs
fill the core at 52%. On the current flow they come to 86,484.8 um2, where
the build of the freeze had 86,556.9 um2 (the top's synthesized netlist has
49,766 cells against 49,714), so the spine is 35.64 um instead of 36.18 um
(``floorplan.log``).
The floorplan should hold the declared outline instead; that is open.
