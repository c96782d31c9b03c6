gclose-1 to gclose-5: a closing repair between the top's global route and its detailed route
=============================================================================================

The top's global-route stage (``flow/msm_top/groute.tcl``) repairs setup
first, and then runs its hold repair, the hold pads, the spread of the
pass-through inputs with its legalization, two incremental routes and a
last slew repair. None of those steps looks at setup again. In
``groute-top-14`` (``chain-ends-1``) the setup repair reached -13.6 ps and
the stage ended at -69.5 ps, and the last slew repair left -22.7 ps of hold
at an SRAM data pin. We added a stage of its own, ``gclose-top``
(``flow/msm_top/gclose.tcl``), that reads ``groute.odb`` and writes
``gclose.odb``, which detailed routing now reads. It routes the placement
globally again, repairs setup with a 15 ps margin and the hold misses under
10 ps, and moves only the cells that it changed before their nets are
routed again. The routes that ``read_db`` restores from the stored guides
gave the same worst slack as the end of ``groute-top-14`` (-69.95 against
-69.50 ps) but twice its total (-7.41 against -3.44 ns), so the stage
routes anew, and that new route is the one detailed routing follows.

Each run started from the ``groute.odb`` of ``chain-ends-1`` (RTL of
``5fe3cea``) on 8 threads. The new route has no overflow and reads -46.33
ps of setup (TNS -2.01 ns) and -22.09 ps of hold before repair.

The runs
--------

``gclose-1`` (flow of ``3d3b348``). The setup repair took the worst endpoint
from -46.3 to -25.7 ps, but its buffer removal took out 153 of the global
route's hold pads and 16 of its hold buffers as setup moves. The hold
repair after it then put an HB4xp67 in front of a 22-load branch of
``res_ready``, and the stage ended at -92.8 ps (``res_ready`` into
``u_collect.res_data[102]``, whose path also carried a pad). Hold was +10.0
ps. The setup repair now runs with ``-skip_buffer_removal``.

``gclose-2`` (flow of ``6231c88``) stopped in its first setup repair with EST-0104 ("inconsistent
parasitics state"). It had resized delay cells ahead of the first
``repair_timing`` in the incremental route, and the same error came back in
a separate session whenever a cell was resized before the first repair
there. The delay-cell trim now follows the first setup repair.

``gclose-3`` (flow of ``383dcfd``). The setup repair without buffer removal
reached the same -25.7 ps (the worst endpoints are clock-gate enables),
the trim resized no delay cell, and the hold repair found 68 endpoints and
resized one cell instead of adding 28 buffers. It ended at -23.99 ps, TNS
-0.19 ns, hold +10.04 ps, with two pins over the 320 ps slew limit
(``u_grid.stage_tile[0]/D`` at 342 ps).

``gclose-4`` (flow of ``5960721``) added a slew repair (62 pins under the 35% margin, 93
buffers, 816 s). It ended at -26.73 ps, TNS -0.19 ns, hold +6.68 ps, but
the shift mode's setup fell from +5.5 to -14.8 ps, since the slew repair
buffered the scan-enable tree after the shift repair had run, and the
incremental route left ``place14569/A`` at 347 ps.

``gclose-5`` (flow of ``5902171``) repairs the shift mode after the slew
repair (one endpoint) and slew once more on the final routes (9 nets, 12
buffers). It ends with no pin over the slew limit and the shift mode clear,
at the same setup as ``gclose-4``. Its detailed route (``droute-top-6``,
14 threads) had 26,032 violations at the end of its first iteration
(26,306 in ``droute-top-5``) when this record was first written; it ran
on and ended with none after 8 iterations in 7,053 s. Its route, ECO and
sign-off are in ``signoff-top-7.rst``. Its worst setup is still short of the 15 ps
margin of ``est-extract-1``, but on endpoints that this stage cannot mend
(below), and the TNS is a twentieth of ``groute-top-14``'s.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, worst / TNS
     - Hold
     - Shift setup / hold
     - Slew over 320 ps
     - Time
   * - ``groute-top-14``
     - -69.50 ps / -3.44 ns
     - -22.72 ps
     - +13.9 / +56.8 ps (before its last slew repair)
     - 0
     - 8,253 s
   * - ``gclose-1``
     - -92.82 ps / -1.12 ns
     - +10.02 ps
     - +5.5 / +10.0 ps
     - not reported
     - 1,321 s
   * - ``gclose-3``
     - -23.99 ps / -0.19 ns
     - +10.04 ps
     - +5.5 / +10.0 ps
     - 2 pins
     - 1,062 s
   * - ``gclose-4``
     - -26.73 ps / -0.19 ns
     - +6.68 ps
     - -14.8 / +6.7 ps
     - 1 pin
     - 1,944 s
   * - ``gclose-5``
     - -26.73 ps / -0.19 ns
     - +6.68 ps
     - +41.3 / +6.7 ps
     - 0
     - 2,383 s

What is left
------------

The worst endpoints after the closing repair are the enables of the clock
gates in ``u_seq``'s descriptor queue and in ``u_grid``, fed from
``u_csr.table_pending`` and ``u_csr.run`` through 15 SLVT stages
(-19.9 ps at ``u_seq.g_queue[0].u_gate_data``, with a 65 ps gate setup
time), and the input ports ``res_ready``, ``fill_data`` and ``east_in``
(400 ps and 356 ps budgets from the mean arrival, against hold delay cells
that each path needs at FF). The register ``u_csr.table_pending`` is
clocked 34 ps after the mean through three balance buffers, which costs
those enable paths the same. Not changed here.

A database read back with ``read_db`` gives other estimates than the
session that wrote it, so figures from a probe of a stored database differ
from the stage's own (``gclose-1``: -106.6 ps in a probe against -92.8 ps
at the stage's end). The stage figures above are the stage's own.
