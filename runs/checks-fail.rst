Project checks and flow stops on bad inputs
===========================================

Each of the project's check scripts, each of the four conditions on which
the flow stops, and each reset checker of the testbench that changed with the
pin register was run once on an input that must fail, to see it fail. The
inputs were throwaway databases, netlists and reports under
``build/flow-scratch/`` and ``build/checks/``, and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result (exit code 1 in every case)
   * - ``scripts/utilization.tcl``
     - a placed trial design at 70.5%, against 58% within one point
     - ``utilization: 70.5% (own cells 2207.4, core 3130.6 um2) ... FAIL``
   * - ``scripts/slvt_share.py``
     - a three-cell netlist with two SLVT cells
     - ``slvt_share: 66.7% SLVT of 3 cells ... FAIL``
   * - ``scripts/gated_flops.tcl``
     - the trial design, whose port registers are not gated
     - ``gated_flops: 68.2% behind clock gates (own 528 of 774) ... FAIL``
   * - ``scripts/check_floorplan.tcl``
     - the tile's floorplan database, before the chains are stitched
     - ``miss: chain 0 breaks after 0 flops`` for each chain, ``FAIL, 4 misses``
   * - ``scripts/scan_shift.py``
     - the placed tile's netlist with the SI pin of ``u_accum.acc[0]`` left
       open
     - ``chain 3 of msm_tile breaks after 1516 flops``, ``104 scan flops of
       msm_tile are on no chain``, ``185 of 360 bits wrong at scan_out[3]``
   * - ``scripts/scan_shift.py``
     - the same netlist with the SI nets of ``u_accum.acc[220]`` and the
       next flop of its chain swapped, so that the flop feeds itself
     - ``1 scan flops of msm_tile are on no chain``, chain 3 of 1,619 flops
   * - ``scripts/reset_check.sh``
     - a copy of the project with ``write_ready`` left out of the AXI reset
       in ``top_csr.sv``
     - ``cycle 17: s_axi_awready is unknown`` and ``s_axi_wready`` alike,
       ``top-tile-netlist: FAIL``
   * - ``scripts/flat_timing.tcl``
     - the placed netlists of both levels, which have no SPEF yet
     - ``missing build/signoff/msm_top/parasitics/SS.spef``, ``509587
       unannotated and 0 partly annotated nets``, every session fails
   * - ``scripts/flat_timing.tcl``, unloaded input ports
     - func SS on the final top of the flow of ``f90b08b`` with the
       ``*D_NET`` of ``res_ready`` cut out of its SPEF (the 4 unread
       byte-address inputs and an SRAM clock buffer that drives nothing are
       unannotated as well)
     - ``4 unloaded input ports, no wire to annotate: s_axi_araddr[0] ...``,
       ``miss: 2 unannotated and 0 partly annotated drivers ...: res_ready
       sram_clock_63870/Y``, ``FAIL, 3 misses``; on the uncut SPEF the same
       session lists the 4 ports as unloaded and misses on the buffer alone
   * - ``scripts/flat_timing.tcl``, the tiles' clock inputs
     - the final layouts of ``clean-4`` (``flat-timing-1``'s inputs) with a
       copy of the tile's netlist whose ``clk`` port drives nothing (the
       inputs of ``clkbuf_0_clk`` and ``delaybuf_41_clk`` moved to an
       undriven net), in ``make flat-timing``
     - in every session ``miss: no clock input pin inside g_tile[0].u_tile``
       and alike for the other 11 tiles, ``miss: registers without a clock:
       Warning: There are 77760 unclocked register/latch pins.``, ``FAIL, 4
       of 4 sessions failed``; the slack alone would have passed both shift
       sessions (hold 11.9 ps at SS, 15.5 ps at FF) with no tile register
       timed
   * - ``scripts/tile_pin_slew.tcl``
     - the final top of ``clean-4`` (``signoff-top-4``'s netlist and SPEF)
     - SS: ``1860 tile input pins, worst 366.0 ps at
       g_tile[8].u_tile/scan_in[1], 6 over 320 ps``, ``FAIL``; FF: 348.1
       ps, 1 over, ``FAIL``; the same session at FF with ``LIMIT_PS=400``
       passes
   * - ``scripts/power_ratios.py``
     - hand-made reports with the top's idle standard-cell power raised
       from 3 to 9 mW, and with ``macro_power_mw`` taken out of one report
     - ``idle is 20.3% of full load, limit 15%, over``; ``has no figure
       macro_power_mw``, ``a figure is missing``
   * - flow: a constraint that matches nothing
     - the tile SDC plus ``set_false_path -to [get_ports rs_dat]``
     - ``[WARNING STA-0366] port 'rs_dat' not found``, stage stops
   * - flow: an unconstrained endpoint
     - the tile SDC without its output delays
     - ``There are 72 unconstrained endpoints``, stage stops
   * - flow: an illegal macro
     - an SRAM added to the tile's database, placed but not fixed
     - ``macro u_test_ram is PLACED, not fixed``, stage stops
   * - flow: an unconnected supply
     - a buffer added without ``global_connect``
     - ``unconnected supply pin u_test_buffer/VDD``, stage stops
   * - flow: an SRAM pin edge beside an M7 strap (``floorplan.tcl``,
       FLW-6)
     - the top's floorplan with the B-C SRAM channel at its old 6.48 um
       (a worktree copy of ``config.tcl``, commit ``f66d90f``)
     - ``SRAM pin edges within 0.5 um of an M7 strap: grid0 pin edge at
       311.256 um, M7 strap 310.608 to 311.152 um;`` and the same for grid3,
       grid4 and grid7, ``floorplan-top: failed``
   * - flow: a hold buffer that the routes do not fit (``check_hold_fits``
       in ``flow/common/eco_apply.tcl``)
     - the clean tile's ``route.odb`` with a swap list naming the first
       ``BUFx2_ASAP7_75t_R`` whose routes do not fit ``HB2xp67_ASAP7_75t_R``
       (``input6440``); the same call on the eco's own swap
       (``hold7666``) passes
     - ``eco: the routes do not fit HB2xp67_ASAP7_75t_R at input6440``, an
       error that stops the stage
   * - ``scripts/lef_cover.py`` (the tile's LEF covers)
     - copies of the final tile LEF of ``clean-5``: one obstruction line cut
       to ``RECT 0.864 0 83.4``; the first pin shape of ``bc_cmd[0]`` moved to
       (40, 60) um inside the tile; the macro's ``SIZE`` line removed. The
       unaltered LEF and the LEF of the tile's global route pass and give
       the same file
     - ``lef_cover: line 1872: unparsed obstruction 'RECT 0.864 0 83.4'``;
       ``lef_cover: line 17: pin bc_cmd[0] at (40, 60)-(40.1, 60.1) lies
       inside the covered area``; ``lef_cover: line 1870: OBS before the
       macro's SIZE``

   * - flow: the tile's declared outline against its core (``floorplan.tcl``,
       FLW-15 and FLW-14)
     - worktree copies of the tile's ``config.tcl`` with ``die_size`` 84.240
       x 118.000, 90.000 x 117.720 and 95.040 x 117.720 um; the unaltered
       84.240 x 117.720 passes (57.75%)
     - ``core height 115.840 um is not a multiple of 0.540 um``; ``core
       width 88.272 um is not a multiple of 0.432 um``; ``starting
       utilization 51.06% is outside 58 +- 1%``
   * - flow: the register block's flags for the spine (``place.tcl``,
       FLW-32 and FLW-33)
     - worktree copies of the top's ``config.tcl`` naming
       ``u_csr.no_such_flag`` and ``u_csr.busy_q``
     - ``no register u_csr.no_such_flag in the netlist``; ``register
       u_csr.busy_q reaches no clock gate enable``

These ran on the tile synthesis and top floorplan of ``clean-7``.

The unconnected-supply stop was also met in earnest on the first trial placement:
timing-driven global placement adds buffers that have no supply connection
until ``global_connect`` runs, and the check stopped the stage with 9,610
open supply pins. ``place.tcl`` now connects supplies after each step that
adds cells.

Testbench reset checkers
------------------------

The block testbench's core-reset checkers follow the pin register that
``3fc3574`` put behind ``rst_n``. Each one that changed was run against a
copy of the RTL with the reset timing of one port altered, in a scratch
folder under ``build/fail-once/`` that is not kept. The testbench of
``f19e951`` was built as in ``tb/top/run.sh``, and each copy ran
``test=resets +seed=2``, ``test=axi`` and ``test=backpressure +seed=1``.
The same tests pass on the unaltered RTL (``bench-top-3``).

.. list-table::
   :header-rows: 1

   * - Checker
     - Altered RTL
     - Result
   * - ``fill_ready`` after an edge at which the pin register is low
     - the pin register bypassed, as before ``3fc3574`` (``msm_top.sv`` and
       ``top_csr.sv`` of ``2ecf3e6``)
     - ``BENCH FAIL fill_ready high after an edge at which the pin register
       held rst_n low (cycle 17, 15.113 ns)``, at the release of the
       power-on reset, in ``test=resets``, ``test=axi`` and
       ``test=backpressure``
   * - AXI readies at the end of an ``axi_clk`` cycle that started with
       the pin register low
     - ``top_csr`` given ``rst_n`` for the pin register
     - ``BENCH FAIL AXI ready high at the end of an axi_clk cycle that
       started with the pin register low (cycle 5336, 4743.704 ns)`` in
       ``test=axi``, at the release of ``rst_n`` from a phase 1 edge in AXI
       reads, while the other two tests pass
   * - ``res_valid`` after an edge at which the pin register is low
     - the collector's output stage given the hub register, a cycle late
     - ``BENCH FAIL res_valid high after an edge at which the pin register
       held rst_n low (cycle 10380, 9227.820 ns)`` in ``test=resets``, at
       the backpressure case's reset with a result beat waiting
   * - a waiting result beat held in the cycle after the first edge that
       samples ``rst_n`` low
     - the collector's output stage given ``rst_n``, a cycle early
     - ``BENCH FAIL res_valid fell or res_data changed while a beat waited
       for res_ready (cycle 10379, 9226.931 ns)`` in ``test=resets``, at
       the same reset

The last two are caught only where the result stream holds a beat across the
reset, which the backpressure case's reset in ``test=resets`` now does. In
the workload's reset, with ``res_ready`` high, only two results had left and
neither alteration showed. The testbench of ``2ecf3e6`` fails on the
unaltered RTL of ``3fc3574`` (``BENCH FAIL fill_ready high while rst_n holds
the core in reset`` in ``test=axi``, ``res_valid`` alike in
``test=resets``), because it still judged the cycle that the pin register
adds.
