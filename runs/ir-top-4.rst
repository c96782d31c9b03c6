ir-top-4: the east output buffers moved beside their flops, for the top's static IR drop
========================================================================================

A ``make signoff`` from an empty checkout of ``f26e0d1`` builds the top on
the tile's current views and fails on one item that ``signoff/pending`` did
not list::

    msm_top:ir:drop/VDD: 2.5073 % (at most 2.5), 17.6 mV at u_pass_east.stored[4]$_DFF_P_ (586.359, 1.35)

``signoff-top-7`` had passed the same item at 2.4991%, at the same flop, on
the layout built on the views before ``view-arcs-1``. The item moves with
the layout by more than its margin, so we looked for the cause at placement.

Method
------

The top of ``f26e0d1`` was placed again from an empty build folder
(``place-top-15``'s figures to the cell: -2.02 ps, TNS -2.58 ps). Sign-off's
power check cannot run on it, since extraction finds no routed net, but it
simulates the workload first and leaves its activity script. That activity,
read onto the placed netlist with placement parasitics at TT, gave each
instance's power (10.4 mW of standard cells, before the clock tree).
``flow/msm_top/ir.tcl`` then ran with that power report (``POWER_FILE``),
each tile at its own run's 9.12 mW (``TILE_POWER``), the SRAMs at 3.5 mW and
the sign-off feed points, 162 mW in all. Each run took about 6 minutes on 2
threads.

Cause
-----

The worst nodes of the placed top are those of sign-off's report, in the
channel's last 4 um at the east edge::

    14.82 mV output19861 (587.9,1.4)
    14.80 mV u_pass_east.stored[4]$_DFF_P_ (586.4,1.4)

``buffer_ports`` packs the 288 ``east_out`` buffers against their pins.
They switch with the pass-through bus and drive the port load, 0.49 mW of
the 0.59 mW in that 4 um strip of the channel (about 10 W/mm2), while the
east flop array beside them spreads its 0.72 mW over 20 um. The west end of
the channel, the next worst place, reaches 10.2 mV.

Fix
---

``flow/msm_top/place.tcl`` now moves each ``east_out`` buffer, right after
``buffer_ports``, into the free span that the east array leaves beside the
buffer's own flop (the array stands at twice the flop width), and
legalization follows as before. The buffer then drives the wire to its pin
from there, so the flop's load is unchanged.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Worst place
   * - placed top of ``f26e0d1`` (``place-top-15`` again)
     - 14.80 mV, 2.12%
     - 8.03 mV, 1.15%
     - ``u_pass_east.stored[4]``, east edge
   * - the same placement with the buffers moved by a script (probe)
     - 11.10 mV, 1.59%
     -
     - ``u_pass_east.stored[4]``
   * - the same placement with M3 straps every 1.8 um a rail over the
       east 14 um (grid rebuilt by ``ir_regrid.tcl``, probe)
     - 13.10 mV, 1.87%
     -
     - east edge
   * - the grid rebuilt unchanged by ``ir_regrid.tcl`` (calibration)
     - 14.80 mV, 2.12%
     -
     - east edge
   * - placed top of this commit (``place-top-16``)
     - 11.10 mV, 1.58%
     - 6.03 mV, 0.86%
     - ``u_pass_east.stored[4]``, 0.85 mV over the channel's west end (10.22 mV)

The placement with the change came out with the same timing (-2.02 ps, TNS
-2.58 ps), two cells fewer to legalize and 0.05% less wire length (1,053 s on 6
threads). We kept the grid as it was, since the denser M3 gains less and
M3 straps closer than 3.6 um have stalled detailed placement of the scan
flops before (``ir-top-3``).

After the clock tree
--------------------

The tree and CTS stages ran on this placement (``cts-top-20``, 1,719 s on 8
threads, beside the CI trial): setup -34.28 ps (TNS -0.33 ns) and port
registers -18.9 to +42.6 ps at SS, as on the placement of ``f26e0d1``
(``cts-top-19``: -34.26 ps, TNS -0.33 ns). The same IR run on the CTS
database, with the activity read onto it (171 mW in all, 9.1 mW of it in
the clock network), gives::

    stage cts-2, load 170.9 mW, limit 2.50 %
    VDD worst drop 14.60 mV, 2.09 % of 0.70 V
    VSS worst drop 10.50 mV, 1.50 % of 0.70 V

The east edge of the channel reads 12.1 mV there. The worst node is now in
the hub column at (279.2, 97.5) um, where the clock tree builder pads a
branch with 13 delay buffers (``delaybuf_*``) side by side (0.19 mW). We left them as they
are, because moving them changes the clock tree, which this change does not
touch.

The global route stage started on this CTS database (14 threads) and was
still in its last repairs when this record was written: the first route and
the route after repair (at 9,089 s) both had no overflow, and the shift mode
read +1.2 ps of setup and +54.7 ps of hold after its repair. Its timing at
the end of the stage was not seen.

Not checked
-----------

Sign-off measured the final top of ``f26e0d1`` at 2.8 mV more than its
placement here, with the clock tree and the routed parasitics, but it did
not report the hub column's drop, and no routed top with this change exists
yet, so ``msm_top:ir:drop/VDD`` stays listed in ``signoff/pending`` with the
failing figure until sign-off runs on one. These figures lean on the
SRAM's typical-only view and are estimates.
