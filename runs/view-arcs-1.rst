view-arcs-1: the tile's clock-to-output arcs against hold at the top
=====================================================================

``flat-timing-3`` misses hold at FF by 7.5 ps from tile 9's ``rs_valid``
into ``g_col[3].u_col.drain_last[1]``, where the top's sign-off
(``signoff-top-7``) passes. This record reads why, on the same layouts
(tile of ``signoff-tile-14``, top of ``signoff-top-7``), and what the views
of ``flow/msm_tile/abstract.tcl`` do about it since this change.

The same path, timed two ways at FF
-----------------------------------

With OpenSTA on a copy of the sign-off command's own FF timing setup of
each level, report commands added, one thread a run (the copies are not in
the tree)::

    top with the tile's FF view:  tile clk pin 281.0 ps, rs_valid 555.8 ps (arc 274.8 ps), slack +35.0 ps
    flat, both netlists:          launch flop CLK 431.1 ps, rs_valid out 511.3 ps,      slack  -7.5 ps

The view's arc was 45 ps later than the flat path from the tile's clock pin.

Cause
-----

``write_timing_model`` writes one delay table for each clock-to-output arc,
from the longest path to the output and without the derates (the top
applies its own to a macro's arcs), and no table for the shortest path.
Timed in the view's own session at FF, without derates and at the view's
10 fF load, the spread between the two runs up to 33.7 ps::

    rs_valid fall: longest 279.8 ps (from u_port.st), shortest 246.1 ps (from u_port.rs_valid_q)
    rs_last  fall: longest 253.9 ps, shortest 240.5 ps
    144 arcs at FF: spread 13.5 ps on average, 33.7 ps at most; at TT 19.7 and 45.4 ps

Hold at the top therefore read every tile output from its longest path.

The views since this change
---------------------------

``abstract.tcl`` now times each output's shortest and longest path, rise and
fall, with the derates taken off, in each corner's session, and
``scripts/lib_tables.py --shortest`` lowers each clock-to-output delay table
of the TT and FF views by its output's spread. The SS view keeps the
longest path, since setup binds there; setup through the tile's outputs at
TT and FF is then read from the shortest path, where the top's setup slack
is over 120 ps. ``lib_tables.py`` stops on an arrivals file with a line it
cannot read, or without an output that the model has (both seen on bad
files). The tile's own reports of the run are the same files as before.

The views were written from the tile of ``signoff-tile-14`` (84 s on 4
threads a corner) and the top's slack was checked on them with the
sign-off command alone (``signoff run --only slack``, 343 s)::

    PASS  slack  36 of 36 items passed
    hold at FF: +3.0 ps at g_col[3].u_col.drain_last[1] (from tile 9), which read +35.0 ps on the old view

Flat timing reads that path at -7.5 ps, so 10.5 ps still lie between the
view and the flat netlist; this probe did not separate where. The top's
hold repair has run only on the old views.

The whole top's sign-off on the new views (``signoff-top-8``, 12 threads,
2,085 s, ``--record``)::

    SIGNOFF PASS msm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack hold/func/FF  +3.0 ps, g_tile[9].u_tile/rs_valid to g_col[3].u_col.drain_last[1]
    slack hold/shift/FF +3.0 ps, the same path
    slack setup/func/SS +2.1 ps; hold at SS +9.4 ps and at TT +5.9 ps, as on the earlier views
    clocks, ir (VDD 2.4991%), power (210.9 mW) and every other figure as in signoff-top-7

The early views, which the top's floorplan and placement read, come from the
same script on the tile's global route: written on the tile of
``signoff-tile-14`` with these files (56 s on 4 threads a corner), their TT
and FF views have the same 144 tables lowered. ``.ci/run`` on a clean clone
of ``97d0ac3`` with an empty HOME: 8 passed, 0 failed, 885 s (``ci-5``).

A first probe lowered the FF arcs by the spread between the late-derated
longest and the nominal shortest arrival in the tile's sign-off setup, on
the belief that the views held the late derate; they do not, so that
probe, which gave 18 hold endpoints under 0 (worst -13.2 ps), lowered the
arcs too far, and its figures do not stand.
