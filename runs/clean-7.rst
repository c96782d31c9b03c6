clean-7: the rebuild of both levels with the four RTL mends
============================================================

The machine of this rebuild started with an empty build folder, so both
levels were built again from the committed files, with ``make`` stage by
stage rather than by one ``make signoff``. The tile ran its lane first on
10 threads, the top's stages followed on 5 and 8 threads, and the
experiments of ``gate-clones-1`` and the bench runs ran beside them.

Timeline (wall clock, this machine)::

    tile synth 36 s, floorplan 26 s, place 141 s, cts 333 s, groute 245 s, early views 26 s
        -> early views 12 min after the start
    tile droute, route, eco, final, gds, views -> final views 38 min after the start
    tile sign-off (6 threads, the testbench before the new tests)    29 min  (signoff-tile-12)
    top synth 36 s, floorplan 10 s, place 514 s (5 threads)
    top tree 224 s, cts 887 s (8 threads)                                     (cts-top-18)
    top tree and cts again with the clock gate clones, 224 s and 887 s        (gate-clones-1)
    top global route, 8 threads: 7,011 s (first route 259 s, slew repair 2,696 s)  (groute-top-13)

The tile's clock tree and global route ran twice. The top's CTS stage of the
second flow commit (the shift-mode hold repair held to the ``scan_en``
paths) shared the tile's build folder, and ``make`` took the tile's stages
from its CTS on again, since ``flow/common/cts.tcl`` is one of their inputs.
The tile's shift repair had found nothing to repair in the first build, and
the second build's detailed route came out the same file: the route, ECO and
final stages reported up to date on their content stamps. The tile's layout
also gives the figures of ``signoff-tile-11`` (setup +5.9 ps, hold +2.4 ps,
6,205.4 um2 of cells, 165,440 um of wire).

Tile sign-off
-------------

``signoff-tile-12`` ran on the first tile build with the testbench before the
new tests. It failed only ``record``: with ``scan_en`` timed in the shift
mode the tile has 32,745 timed endpoints against the 26,192 on record, and
one exception (the functional case analysis) against two. Every timing,
layout and function check passed, the shift mode among them.
``runs/signoff.csv`` now holds the new figures.

``signoff-tile-13`` is the full run on the current RTL, testbench and
constraints (commit ``17871f2``, 6 threads, 6,797 s beside the top's global
route and a CI trial; the lock was not compared, since the run's worktree
has no locked copy beside it)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  equiv        5 of 5 items passed, 72 s
    PASS  electrical   13 of 13 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 91 s
    PASS  corners      11 of 11 items passed, 92 s
    PASS  slack        30 of 30 items passed, 93 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  lvs          7 of 7 items passed, 101 s
    PASS  crossings    4 of 4 items passed, 131 s
    PASS  routing      6 of 6 items passed, 4492 s
    PASS  rtl          5 of 5 items passed, 6477 s
    PASS  bench        14 of 14 items passed, 6513 s
    PASS  coverage     3 of 3 items passed, 6547 s
    PASS  power        3 of 3 items passed, 6640 s
    PASS  exceptions   3 of 3 items passed, 6645 s
    PASS  clocks       10 of 10 items passed, 6645 s
    PASS  constrained  19 of 19 items passed, 6645 s
    PASS  sdc          20 of 20 items passed, 6645 s
    PASS  gatesim      22 of 22 items passed, 6661 s
    PASS  drc          3 of 3 items passed, 6696 s
    PASS  ir           2 of 2 items passed, 6715 s
    PASS  mutants      2 of 2 items passed, 6797 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS msm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels

Mutants 93.3% (28 of 30) and 95% of the control mutants (19 of 20),
coverage 100% of 590 lines and 161 branches, power 9.12 mW at TT, IR drop
0.27%, 0 DRC violations on 258 rules. The bench builds with the four new
tests took about 30 minutes each inside the run (the bench check ended at
6,513 s), against a whole run of 29 minutes for ``signoff-tile-12``.

Top
---

Placement on the tile's early views: -22.76 ps (ideal clocks), the register
block's four flags on the spine at (253.9, 131.2) and (258.8, 140.3) um.
CTS: ``gate-clones-1`` gives the figures. The first route of the global route
has no overflow, and before repair setup is -90.08 ps (TNS -6.15 ns), hold
-19.69 ps, and the shift mode's setup -147.3 ps (the ``scan_en`` chain into
tile 11's pins) before its repair. After repair setup is -55.3 ps
(``groute-top-13``), short of the margin that ``est-extract-1`` asks before
detailed routing.

Top, routed as it stood
-----------------------

The top was then routed from that database as it stood, so that the current
RTL and flow have a routed layout for the top's sign-off and the own checks,
and so that their list of misses, not the estimate's, sets the next fixes.
The stages ran with ``make final-top THREADS=12`` beside a bench build (3
threads) and the placement and CTS of ``chain-ends-1`` (3 threads)::

    droute-top   7,128 s, 24.8 GB   8 iterations: 26,306, 4,215, 3,024, 95, 6, 5, 5, 0 violations
                                    1,017,694 um of wire, 799,989 vias
    route-top       26 s            fill, 0 antenna violations, 138,921 um2 of cells (83%)
    eco-top        323 s            1,553 Vt swaps for setup (8 undone for hold), 10 for hold
    final-top       64 s            layout, SPEF, picture (``final-top-4.png``)
    gds-top         53 s

The ECO's timing on the extracted routes (SS and FF loaded)::

    before the swaps: setup: worst -80.4 ps, 328 failing endpoints, total -7543.1 ps
    before the swaps: hold: worst -7.4 ps, 3 failing endpoints, total -13.5 ps
    after the swaps: setup: worst -38.7 ps, 5 failing endpoints, total -109.0 ps
    after the swaps: hold: worst -0.2 ps, 1 failing endpoints, total -0.2 ps

Routing cost 25 ps against the estimate of the global route (-55.3 to -80.4
ps before the swaps), about the margin of ``est-extract-1`` and more. The
five endpoints left are all port paths: ``scan_in[1]`` into tile 6
(-38.7 ps, 151 ps of slew at the tile's pin after a BUFx16f), ``scan_in[14]``
into tile 11 (-37.8 ps), and ``res_ready`` into three bits of
``u_collect.res_data`` (down to -20.2 ps). The one hold miss is
``g_grid[4].u_sram.u_macro/wd_in[27]`` (-0.18 ps, at the SRAM's typical-only
view, an *estimate*).


Top sign-off (``signoff-top-5``)
--------------------------------

``signoff run -j 7 signoff/msm_top.toml`` on the final top, 10,484 s beside
the global route of ``chain-ends-1`` and the power runs::

    PASS  lvs          7 of 7 items passed, 3079 s
    PASS  parasitics   3 of 3 items passed, 7780 s
    PASS  electrical   13 of 13 items passed, 7780 s
    FAIL  slack        33 of 36 items passed, 7782 s
            fail setup/func/SS: -0.037157 ns (at least 0), scan_in[1] to g_tile[6].u_tile/scan_in[1]; 4 of 32001 endpoints miss, by 0.1011 ns in all
            fail hold/func/FF: -0.000185 ns (at least 0), u_bank.grid_source_n[1][6]$_DFF_P_/QN to g_grid[4].u_sram.u_macro/wd_in[27]; 1 of 32001 endpoints miss, by 0.000185 ns in all
            fail hold/shift/FF: -0.000185 ns (at least 0), u_bank.grid_source_n[1][6]$_DFF_P_/QN to g_grid[4].u_sram.u_macro/wd_in[27]; 1 of 46846 endpoints miss, by 0.000185 ns in all
    PASS  coverage     3 of 3 items passed, 7787 s
    PASS  bench        16 of 16 items passed, 7867 s
    PASS  gatesim      24 of 24 items passed, 8440 s
    PASS  ir           2 of 2 items passed, 8500 s
    PASS  clocks       16 of 16 items passed, 8743 s
    PASS  routing      6 of 6 items passed, 9318 s
    PASS  mutants      2 of 2 items passed, 9805 s
    PASS  drc          3 of 3 items passed, 10484 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       21 of 23 items passed, 0 s
            fail exceptions: 1, recorded as 2 (within 0.02)
            fail timed_endpoints: 79789, recorded as 64806 (within 1.3e+03)
    SIGNOFF FAIL msm_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Timing agrees with the ECO's to 1.5 ps: the four setup misses are the port
paths named above, and the hold miss is the SRAM pin the ECO left at -0.18
ps (an *estimate*). Electrical passes, where ``clean-4`` had one net at 336
ps of slew. The record's two misses come from ``scan_en`` being timed in the
shift mode (``b1a6c93``): one exception fewer and 14,983 more timed
endpoints; ``runs/signoff.csv`` now holds the new figures. Port registers
reach +32.5 ps at SS and +34.0 ps at FF after the mean (44.45 ps allowed),
IR drop 2.48% on VDD and 1.85% on VSS (*estimate*), 210.79 mW (189.36 mW of
it the SRAMs' typical figure), coverage 99.75% and 98.69%, mutants 96.7% and
90%. The power runs for idle and quarter load on both levels (47 to 51 min
each on 2 threads) and ``make power-ratios`` give idle 14.5% and quarter
load 36.3% of the 130.9 mW of standard cells at full load.
