cts-top-6: the changed clock stage on the tree of cts-top-5, stopped at its supply check
=========================================================================================

``cts-top`` (eight threads) from the ``tree.odb`` of ``cts-top-5``, with
clock gates kept in place, a reach of 100 um for moving a subtree up, and
the clock cells held (``dont_touch``) before repair::

    clock tree, round 0: registers -132.7 to +59.7 ps around the mean 898.8 ps
    clock tree, round 5: registers -62.6 to +55.7 ps around the mean 901.6 ps
    clock tree: 58 cells moved up a buffer, 0 delay buffers taken out, 167 delay buffers added
    clock clk at SS: mean arrival 901.7 ps over 14417 registers (-62.7 to +70.3),
      1111 port registers -15.4 to +32.7 ps, worst at u_csr.pairs_high[18]$_SDFF_PP0_/CLK
    clock clk at FF: mean arrival 555.0 ps over 14417 registers (-41.2 to +32.4),
      1111 port registers -8.8 to +27.2 ps
    axi_clk arrives 6.3 ps before the register block's clk flops, 31 delay buffers
    clock slew: worst 145.4 ps at clkbuf_3_3__f_g_col[4].u_col.g_tile[1].g_entry[2]
      .u_gate_entry.gated_clk/A, 62 of 21087 clock network pins over 60 ps
    worst slack max -293.08                 (before repair)
    clock trees: 3380 cells held from repair
    setup repair, final: WNS -80.9 ps at u_collect.u_gate_out.u_cell/ENA, 15 endpoints
    hold repair (scan enable free, SS and FF): 9289 endpoints, -160.2 ps at
      g_grid[4].u_sram.u_macro/addr_in[7]; final -58.5 ps, TNS -8,515 ps
    Error: cts.tcl, 373 62 supply pins are not on a supply net

The stage failed at its supply check after repair and wrote no database.
The 31 axi_clk delay buffers were made after the last ``global_connect``,
then held, and ``global_connect`` skips a ``dont_touch`` cell. The stage
now connects the supplies before it holds the clock cells.

Port registers came to -15.4 to +32.7 ps at SS (limit 30 ps). The hold
repair worked with the scan enable free, so it also had the scan enable's
paths to every SE pin to fix, which neither sign-off mode times, since each
holds the enable constant. On the repaired database of ``cts-top-5``, a
count of hold misses at FF by endpoint kind (``scripts/hold_kinds.tcl``,
placement parasitics), in one session for each mode (``func`` with the enable held, ``shift``) gave::

    func, FF: 513 endpoints
      288  worst -37.4 ps  flop D from east_in
      188  worst -40.3 ps  flop SI from a register
       29  worst -73.4 ps  SRAM addr_in from a register (4 we_in, -66.1; 1 ce_in)
        2  worst -38.9 ps  flop SI from scan_in;  1 D from rst_n, -25.9
    shift, FF: 287 endpoints (283 east_in, -32.3 ps; 2 scan_in; 1 rst_n; 1 SI)

Path reports of the two largest needs:

- ``east_in[100]`` into ``u_pass_west.stored[100]``: the budget's reference
  register arrives at 504 ps (early derate), the capturing flop at 605 ps
  (late derate), so the bit needs about 100 ps of delay, seven BUFx2. Its
  port buffer stood 25 um east of the west array, and the hold buffers
  between it and the flops.
- ``u_bank.grid_address[39]`` into ``g_grid[4]`` ``addr_in[7]``: the SRAM's
  clock pin hung on a register leaf net behind a BUFx4 and arrived 137 ps
  after the gated bank registers that feed it, and the SRAM's hold time is
  50 ps.

The next run therefore puts the west array one window (21.6 um) east of the
west pins, hangs each SRAM clock buffer (now a BUFx12f) one level up from
the leaf, and repairs hold with the scan enable held low.
