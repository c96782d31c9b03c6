cts-top-12: the tree on the frozen RTL and the final tile views
==============================================================

``tree-top`` and ``cts-top`` at ``61f9cf1`` on the database of
``place-top-13``, eight threads (132 s and 2,365 s, 4.2 GB), with the tile
views written from the tile's final layout (insertion delay 352 ps at SS).
The stage now frees the delay buffers for hold repair and spreads the
pass-through inputs along their rows, as first tried in ``cts-top-11``.

Balancing and repair, SS for setup and FF for hold::

    clock tree, round 5: 31 late and 0 early subtrees, 0 register groups, 2 changed
    scan chains by clock: 11424 scan inputs moved, 30 buffers removed
    SRAM clock pins at SS: 12 pins -12.6 to +14.1 ps around the registers' mean
    setup repair, final: WNS -59.2 ps at u_collect.u_gate_out.u_cell/ENA, 109 endpoints
    [INFO RSZ-0046] Found 5750 endpoints with hold violations.
    hold cells: 3336 (3304 HB4xp67_ASAP7_75t_R, 32 BUFx2_ASAP7_75t_R)
    pass-through inputs: 864 buffers spread along their rows
    max displacement 58.9 u (legalization)
    worst slack min -6.43, tns min -6.43
    clock clk at SS: mean arrival 855.1 ps over 14417 registers (-38.4 to +83.8),
      983 port registers -11.2 to +38.8 ps
    clock clk at FF: mean arrival 523.7 ps over 14417 registers (-22.0 to +48.5),
      983 port registers -12.9 to +23.4 ps
    clock axi_clk at SS: 96 registers -2.6 to +6.3 ps around 874.8 ps
    clock slew: worst 122.4 ps at clkbuf_0_u_bank.grid_clk/A, 16 of 21161 clock network pins over 60 ps
    worst slack max -59.20, tns max -2804.36

The worst setup paths now start in a column stage far from the hub:
``g_col[5].u_col.link_grid`` reaches the collector's output and skid gate
enables through about 200 um of wire and nine levels of logic (-59.2 and
-58.5 ps), and the gate is clocked about 160 ps before the registers. The
next are ``u_grid.readout_bank`` into ``u_bank.grid_address`` (-46.8 ps)
and the collector's ``pullable`` flags (-45.4 ps). The port registers sit
within 38.8 ps of the mean at SS, over the 30 ps of the plan.
