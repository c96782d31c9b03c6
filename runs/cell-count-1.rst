cell-count-1: the placed cells of clean-4 by class and unit
===========================================================

``python3 scripts/cell_breakdown.py`` ran on the clean clone's build folder
of ``clean-4``: ``build/msm_tile/final.v`` and ``build/msm_top/final.v``,
with ``final.def`` of each level for the taps and fill, and the kit's TT
Liberty for pin directions and the functions of buffers and inverters. It
took 18 s::

    cell_breakdown: msm_tile: 41372 cells, 6480 flops, 73 clock gates, macros {}
    cell_breakdown: msm_top: 62275 cells, 14513 flops, 254 clock gates, macros {'fakeram_256x64': 12, 'msm_tile': 12}
    cell_breakdown: 12 tiles x 41372 + 62275 = 558739 placed cells over both levels

The two tables it prints stand in *Fussen-MSM specification*, section
"Planned size against the final layouts". The counts agree with the sign-off
runs on the same layouts: 41,372 and 62,275 placed cells
(``signoff-tile-10``, ``signoff-top-4``), 6,480 and 14,513 registers, and
flops, clock gates and synthesized combinational cells add up to the size
check's 33,607 and 45,627 logic cells (the top has one synthesized buffer,
which that check leaves out). Each DEF's component count equals the
netlist's instances plus the taps and fill: 161,795 for the tile and
831,137 for the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Placed
     - Flops, gates and synthesized logic
     - Added by the flow
   * - ``msm_tile``
     - 26,000
     - 41,372
     - 33,607
     - 7,765
   * - ``msm_top``, own cells
     - 17,000
     - 62,275
     - 45,628
     - 16,647

The clock tree is traced from every clock pin back through buffers and
inverters, and it holds every cell that the flow names as a clock cell
(``clkbuf_*``, ``delaybuf_*``, ``clock_balance_delay_*``, ``pass_clock_*``,
``axi_clk_delay_*``, ``sram_clock_*``, ``gate_drive``) and, at the top, 70
``wire*`` and 16 ``max_length*`` repeaters on clock nets, which the trace
counts as clock tree and not as repair buffers.

Seen to fail
------------

On copies of the tile's netlist in ``build/bad/``::

    cell_breakdown: build/bad/tile_bad.v:2000: unparsed statement 'this is not verilog'
    cell_breakdown: FAIL
    cell_breakdown: msm_tile: no class for spare2556 (BUFx2_ASAP7_75t_L)
    cell_breakdown: FAIL
    cell_breakdown: cannot read build/bad/none.def: [Errno 2] No such file or directory: 'build/bad/none.def'
    cell_breakdown: FAIL

each with exit status 1: a line that is no Verilog statement, an instance
whose name fits no class (``place2556`` renamed), and a missing DEF.

Not counted
-----------

Taps and fill are not in the netlists and are listed apart. The script
classifies cells by their names where the tools give them (hold, port and
repair buffers) and by tracing where they do not (the clock tree), so a
repair buffer that the tools named otherwise would fail the run rather than
land in a wrong row.
