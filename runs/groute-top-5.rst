groute-top-5: global route after the tree on the routable placement
===================================================================

``flow/msm_top/groute.tcl`` on the database of ``cts-top-5``. The placed
database of ``place-top-11`` had routed globally without overflow, but
after the tree the first pass, read alone on four threads, overflowed
again::

    M2   779371   291802   37.44%   14 / 0 / 4042
    M3  1394879   365294   26.19%    0 / 4 / 4098
    M4  1174203   514113   43.78%   10 / 1 / 2470
    M5  1257408   196687   15.64%    0 / 7 / 1031
    M6  1078628   308668   28.62%    8 / 1 / 1335
    M7   971080   117823   12.13%    0 / 3 /  279
    Total 6655569 1794387  26.96%   32 / 16 / 13255

Of the congested gcells, 4,023 have no capacity at all (scan nets over the
tiles, which the extra iterations cleared on the placed database), 900 lie
in the west pass-through window and about 600 at the hub's west side. In
the west 30 um of the pass channel the cell area doubled from 131 um2 after
placement to 261 um2 after the tree: hold repair put 1,740 BUFx2 there, on
the ``east_in`` paths (its log counts 32 insertions, each a chain). Each
``east_in`` net in the window now runs over about 40 gcells.

The cause was read from the SDC rather than from a path report, which was
not written for these paths. The port budgets count from a reference
register near the mean (``-reference_pin``), and the 5% derates apply to
its whole clock path with no common path credited. At about 870 ps of clock
latency at SS (550 ps at FF), the early derate on the reference and the
late derate on the capturing flop take about 85 ps (55 ps at FF) from every
input hold check, and the west stage's 46 ps of lateness adds to that. The SDC and
its derates are those of the specification, so the remedies lie in the
flow: less clock latency at the top, the west stage at or before the mean,
and room for the delay cells beside the array.

The full stage ran 18 of its 50 extra iterations in 25 minutes, slowing to
about two minutes each, and was stopped. Detailed routing was not started.

The next clock run takes these up together with the changes listed in
``cts-top-5``.
