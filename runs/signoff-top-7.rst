signoff-top-7: the top routed from its closing repair, and signed off
=====================================================================

The top of ``chain-ends-1`` (placement, trees and global route of the flow
of ``4a242f6``) went through the closing stage of ``5902171``
(``gclose-5``), and from there through the stages of the same flow, with
``make`` from a worktree at ``2ba942d`` (its flow files are those of
``5902171``) into a build folder that holds the tile of ``clean-7``. The
tile's final layout, views and GDS are the ones that ``signoff-tile-14``
signed off (the files compare equal). RTL of ``5fe3cea``.

Timeline (wall clock, this machine)::

    droute-top (14 threads)   7,053 s, 25.1 GB peak       droute-top-6
    route-top (fill, checks)     31 s, 0 antenna violations, 138,951 um2 (83%)
    eco-top                     243 s                     eco-top-5
    final-top                    68 s, layout, SPEF, picture (final-top-5.png)
    gds-top                      72 s
    views-top (3 corners, one OpenROAD run each)  241 s
    sign-off (12 threads)     2,160 s                     signoff-top-7

Detailed route
--------------

``droute-top-6`` had 26,032 violations after its first iteration, 4,165
after the second, 2,748, 53, 2, 1 and 1 after the next five, and none after
the eighth (7,053 s on 14 threads; ``droute-top-5`` took 7,128 s on 12).

ECO
---

The Vt-swap ECO (``flow/msm_top/eco.tcl``) times the extracted routes at
SS and FF together. Before the swaps setup was -46.2 ps on 66 endpoints
(TNS -655.3 ps), where the global-route estimate of ``gclose-5`` was
-26.7 ps, and hold -0.9 ps on one endpoint. Two rounds swapped 484 cells
one Vt faster (475 and 9), none undone for hold, and the hold step slowed
two cells (a scan input buffer of ``u_pass_east.stored[18]`` to an HB2 of
the same footprint, -0.93 to +7.35 ps; an ECO hold buffer of
``u_pass_west.stored[287]`` from SLVT to LVT, +2.15 to +3.37 ps). After
them: setup +2.1 ps, hold +3.3 ps, no failing endpoint
(``clean-7``'s ECO ended at -38.7 ps on 5 endpoints).

Sign-off
--------

``signoff-top-6`` ran first from the worktree (12 threads, 2,004 s): 27
checks passed and ``levels`` failed, since that build folder held no run of
the tile's own (the tile's run of record lies in the main build folder).
The final top was then copied into the main build folder beside
``signoff-tile-14`` and signed off there with ``--record``
(``signoff-top-7``, 12 threads, 2,160 s)::

    SIGNOFF PASS msm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    slack setup/func/SS   +2.109 ps  g_col[1].u_col.link_data[34] to u_collect.res_data[98]
    slack setup/func/TT   +126.4 ps  res_ready to u_collect.res_data[65]
    slack setup/func/FF   +186.7 ps  res_ready to u_collect.res_data[81]
    slack hold/func/SS    +9.4 ps    res_ready to u_collect.res_data[121]
    slack hold/func/TT    +5.9 ps    res_ready to u_collect.res_data[121]
    slack hold/func/FF    +3.45 ps   east_in[268] to u_pass_west.stored[268]
    slack setup/shift/SS  +203.9 ps  scan_en to g_tile[11].u_tile/scan_en
    slack hold/shift/FF   +3.45 ps   east_in[268] to u_pass_west.stored[268]
    clocks port_skew/func/SS/clk  42.1 ps (at most 44.45), g_col[5].u_col.xb_data[121], mean 831.2 ps
    clocks port_skew/func/TT/clk  32.3 ps, g_col[5].u_col.xb_data[121]
    clocks port_skew/func/FF/clk  32.0 ps, u_pass_east.stored[5]
    electrical slew/func/SS  worst 290.2 ps at u_pass_east.stored[160]/D (at most 320), 0 over
    ir drop/VDD  2.4991 % (at most 2.5), 17.5 mV at u_pass_east.stored[4]
    ir drop/VSS  1.8571 %
    power total  210.9 mW (test=workload, TT; 189.36 mW of macros: 12 tiles at their own run's figure and the SRAMs' typical view)
    coverage lines 99.752 %, branches 98.693 %; mutants 96.667 % and 90 %
    drc deck  258 rules, 0 violations; lvs, routing (0 of 66,966 nets open), levels, goals pass

``runs/signoff.csv`` holds this run's figures. The slack, clock and IR
figures that rest on the SRAM paths are estimates, since the SRAM has only
a typical view.

Two figures pass with little room: the VDD drop (2.4991% against 2.5%;
``clean-7`` read 2.48%) and the port registers at SS (42.1 ps against
sign-off's 44.45 ps; the plan's 30 ps is missed by 12.1 ps, where
``clean-7`` read 32.5 ps). Both rest on the SRAMs' typical figures.

Own checks (``checks-own-8``)
-----------------------------

Run by their ``make`` targets on the same final layouts (3 threads, beside
the sign-off)::

    scan_shift: 6480 of 6480 scan flops on 4 chains of msm_tile ... PASS (64 s)
    scan_shift: 92276 of 92276 scan flops on 16 chains of msm_top, 7698 shift cycles ... PASS (195 s)
    reset_check: 8 passed, 0 failed
    utilization: 58.2% tile, 52.0% top (floorplans), PASS
    slvt_share: tile 6.6% of 41372 cells, top 4.5% of 64830 cells (RVT 51082, LVT 10813, SLVT 2935), PASS
    gated_flops: 98.7% behind clock gates (own 13399 of 14516, 12 x msm_tile 6470 of 6480), PASS
    tile_pin_slew: func SS: 1860 tile input pins, worst 258.3 ps at g_tile[5].u_tile/xb_data[20], 0 over 320 ps
    tile_pin_slew: func FF: 1860 tile input pins, worst 222.2 ps at g_tile[5].u_tile/xb_data[20], 0 over 320 ps

Power runs (``signoff run --only power`` for idle and quarter load on the
top, 4 threads each; the tile's runs of ``clean-7`` stand, on the same tile
layout) and ``make power-ratios``::

    power_ratios: block workload: 131.001 mW of standard cells
    power_ratios: idle is 14.4% of full load, limit 15%, met
    power_ratios: quarterload is 36.3% of full load, limit 40%, met

Flat timing (``flat-timing-3``)
-------------------------------

``make flat-timing`` on both levels' sign-off netlists and parasitics (the
top's from ``signoff-top-6``, whose layout is the one signed off; the
tile's from ``signoff-tile-14``), 1 thread, 1,308 s::

    flat_timing: func SS: setup WNS 2.1 ps, hold WNS 9.4 ps, PASS
    flat_timing: func FF: setup WNS 186.4 ps, hold WNS -7.5 ps, TNS -7.5 ps, FAIL
    flat_timing: shift SS: setup WNS 134.0 ps, hold WNS 9.4 ps, PASS
    flat_timing: shift FF: hold WNS -7.5 ps, FAIL
    flat_timing: FAIL, 2 of 4 sessions failed

The one hold miss at FF runs from tile 9's ``u_port.rs_valid_q`` through
the tile's output buffer to ``g_col[3].u_col.drain_last[1]`` at the top:
launched at 431.1 ps of clock latency inside the tile, captured at 556.6 ps
at the top (26.7 ps of reconvergence credit), 7.5 ps short. A second path
of the same kind (tile 5's ``rs_last`` into ``g_col[5].u_col.drain_last[0]``)
meets by 0.0 ps. Sign-off, which times the tile by its Liberty view, passes
both. ``clean-7``'s flat timing missed on the same class of path (tile 7's
``rs_last``, -0.6 ps) and at -15.0 ps on ``u_pass_west.stored[287]``, which
now meets. No ECO for it was made in this run; ``view-arcs-1.rst`` reads
its cause in the tile's views.

CI (``ci-4``)
-------------

``.ci/run`` on a clean clone of ``9a8919a`` (the records of this run) with
an empty HOME, beside single-thread timing probes: 8 passed, 0 failed, in
12 min 53 s.

Picture
-------

``final-top-5.png``: the final top, written by ``final-top`` and scaled to
1,000 pixels wide.
