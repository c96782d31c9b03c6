cts-top-7 and cts-top-8: the tree on place-top-12, with SRAM clocks and gate nets fixed
========================================================================================

Both runs are ``cts-top`` (eight threads) from the ``tree.odb`` of
``place-top-12``, whose ``tree`` stage now hangs each SRAM clock pin behind
a BUFx12f one level above a register leaf.

``cts-top-7`` balanced the registers to -51 to +65 ps around a mean of
832 ps at SS, with port registers at -21 to +56 ps and the SRAM clock pins
at -80 to -2 ps. Two faults showed in it. Cells moved up onto the output of
a clock gate: an ICGx1 then drove buffers 30 um apart, at up to 250 ps of
slew (``clkbuf_1_1_0_u_grid.read_clk/A``, 78 pins over 60 ps). And the SRAM
clock pins stayed early where the balancing delayed their leaf. The run then
stopped at its first repair with ``EST-0104 inconsistent parasitics
state``: the ``global_connect`` added before ``hold_clock_tree`` changes the
netlist after the last estimate.

For ``cts-top-8`` the balancing no longer moves a cell onto a net that a
clock gate drives, it balances the SRAM clock pins with the registers, and
the parasitics are estimated again before repair::

    clock tree, round 0: registers -159.7 to +77.2 ps around the mean 825.0 ps
    clock tree, round 5: registers -43.1 to +37.5 ps around the mean 826.9 ps
    clock tree: 79 cells moved up a buffer, 0 delay buffers taken out, 156 delay buffers added
    clock clk at SS: mean arrival 826.9 ps over 14417 registers (-43.1 to +38.8),
      1111 port registers -16.5 to +30.9 ps, worst at u_pass_east.stored[272]$_DFF_P_/CLK
    clock clk at FF: mean arrival 506.6 ps over 14417 registers (-32.0 to +33.5),
      1111 port registers -10.5 to +33.5 ps, worst at u_pass_east.stored[216]$_DFF_P_/CLK
    axi_clk arrives -3.7 ps before the register block's clk flops, 28 delay buffers
    clock slew: worst 103.5 ps at wire19893/A, 12 of 21061 clock network pins over 60 ps
    SRAM clock pins at SS: 12 pins -19.4 to +4.4 ps around the registers' mean
    SRAM clock pins at FF: 12 pins -10.1 to +6.8 ps around the registers' mean
    worst slack max -267.59                 (before repair)
    setup repair, final: WNS -58.4 ps at u_collect.u_gate_out.u_cell/ENA, 7 endpoints, TNS -111 ps
    [INFO RSZ-0046] Found 9075 endpoints with hold violations.
    hold repair: -115.1 ps at u_fill.beat[239]$_DFF_P_/D to start
    [INFO RSZ-0032] Inserted 12887 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The port registers come within 1 ps of the 30 ps limit at SS and 3.5 ps at
FF, the SRAMs within 20 ps of the mean. Hold repair, now with the scan
enable held, reached the default limit of 20% new cells and stopped the
stage. ``scripts/hold_kinds.tcl`` on the balanced database
(``cts_balanced.odb``, before repair) counts the misses::

    func, FF: 4493 endpoints
      2744  worst -68.6 ps  flop SI from a register
       752  worst -40.0 ps  flop D from a register
       361  worst -86.4 ps  SRAM inputs (262 wd_in, 78 addr_in, 12 ce_in, 9 we_in)
       288  worst -67.4 ps  flop D from east_in
       256  worst -72.8 ps  flop D from fill_data
        92                  other input ports (AXI, res_ready, rst_n, scan_in)
    func, SS: 1844 endpoints (1001 SI from a register, -71.2 ps; 288 east_in,
      -83.0 ps; 256 fill_data, -107.2 ps; 186 SRAM inputs; 43 D from a register)

Most of the need is on scan paths: the chains are stitched by location at
placement, before the tree, so neighbours on a chain often hang on
different gated subtrees, up to 80 ps apart. Ordering each chain by the
clock after the tree would remove most of it; that is not written yet. The
next run lets hold repair add up to 40% new cells.
