cts-top-11: delay buffers for hold, pass-through inputs spread along their rows
==============================================================================

The repair part of ``flow/msm_top/cts.tcl`` at ``e83eece``, run on four
threads on the balanced database that ``cts-top-10`` wrote
(``cts_balanced.odb``, the same tree, balancing and scan order), followed by
the first pass of global routing alone. The balancing part of the script is
unchanged, so the stage was not run again from the tree. The run took
30 minutes.

Two changes against ``cts-top-10``:

* Hold repair may use the kit's delay buffers HB1xp67 to HB4xp67, which the
  don't-use list bars with the other ``*xp*`` cells. It picks HB4xp67, which
  at FF gives about 2.5 times the delay of a BUFx2 for 1.4 times its area.
* Each east_in bit's port buffer and hold buffers are set out evenly along
  the bit's own row, from the west pins to its flop in the west array
  (``spread_pass_inputs`` in ``flow/msm_top/pass.tcl``), before legalization.

Results at the end of the stage (SS for setup, FF for hold)::

    setup repair, final: WNS -59.7 ps at u_collect.u_gate_out.u_cell/ENA, 9 endpoints
    [INFO RSZ-0046] Found 8623 endpoints with hold violations.
    hold cells: 3895 (3773 HB4xp67_ASAP7_75t_R, 122 BUFx2_ASAP7_75t_R)
    pass-through inputs: 864 buffers spread along their rows
    max displacement 58.7 u (legalization)
    worst slack min 0.16
    tns min 0.00
    worst slack max -76.83
    tns max -5931.85
    Design area 138622 um^2 83% utilization.

First global-route pass (no extra iterations) against ``cts-top-10``:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-top-10
     - cts-top-11
   * - hold cells
     - 8,157
     - 3,895
   * - instances
     - 72,560
     - 68,296
   * - hold after legalization
     - -14.4 ps
     - +0.2 ps
   * - routed nets
     - 74,509
     - 63,479
   * - congested gcells in the west channel
     - 230
     - 0
   * - congested gcells at the hub
     - 423
     - 435
   * - overflow, first pass
     - 6,319
     - 5,098

The rest of the first pass's overflow lies over the tiles, whose gcells
have no capacity on the tile's layers and clear in the extra iterations,
as in ``groute-top-6``. The worst setup paths are still ``res_ready`` into
the collector's output gate and skid registers (-76.8 ps). Clock skew, port
register skew and clock slew were not reported in this run; the tree is
that of ``cts-top-10``, which the repair holds.

The tree and its balancing come from ``cts-top-10``, which read the tile's
views from its final layout. This run's repair read views that had since
been written from the tile's placed database (clock pin 155 fF and
insertion delay 1,111 ps at SS, against 9.4 fF and 352 ps from the final
layout), so its timing of the paths through the tiles is off. See
``groute-top-7``.
