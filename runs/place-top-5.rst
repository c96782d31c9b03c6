place-top-5: setup timed with the scan enable held
==================================================

RTL ``b1efb11`` (the same logic as ``838c31e``), floorplan and tile view of
``place-top-4``. ``place.tcl`` now buffers and repairs the design electrically
with the scan enable free, then reads the functional constraints again with
``scan_en`` held low before setup repair and the reports. The enable is a
constant in the functional mode and is timed at 10 ns in the shift mode, so
timing it within one ``clk`` cycle had spent repair on its tree and hidden the
functional paths. The run took 1,846 s and 3.0 GB on four threads::

    [INFO RSZ-0094] Found 1147 endpoints with setup violations.
    worst slack max -333.08
    tns max -109592.45

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - ``place-top-4``
     - ``place-top-5``
   * - WNS
     - -1,208 ps (scan enable)
     - -333 ps
   * - TNS
     - -1,957 ns
     - -110 ns
   * - failing endpoints
     - most of the design
     - 879
   * - cells
     - 59,179
     - 60,449
   * - SLVT share
     - 2.1%
     - 4.7%

The failing endpoints, grouped by register and worst first:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Cause
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - -333
     - ``clk`` register through logic to an AXI output
   * - ``u_grid`` read decision (``cand_*``, ``bucket``, ``lines_left``,
       ``state``, ``cursor_*``, ``last_read``, rank clock gates) and
       ``u_bank.grid_address``, ``grid_source``, ``grid_write_enable``
     - -324 to -228
     - the grid engine decides up to four reads and their banks in one cycle
   * - ``u_xbar.pick_*``
     - -264
     - crossbar picks from the same decision
   * - ``u_seq.partial``, ``u_seq.cur_counts``
     - -216, -83
     - sequencer arithmetic
   * - ``u_collect.skid_data``, ``res_data``, ``u_fill.queue_*``
     - -117 to -91
     - result and fill queues with wide enables
   * - ``scan_out[13]``, tile ``scan_in`` pins
     - -85, -72
     - long scan wires to the south edge (400 ps port budget in func)

Every path but the last row is in the top's RTL; the scan wires are a
placement and repair matter. The RTL is the next step.
