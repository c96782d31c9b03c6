Clock tree of the tile
======================

The tile's clock enters at the middle of the south edge and reaches 6,480 flops
through 73 clock gates (``msm_icg``) and 10 flops directly. The tree was
judged on the placed tile of ``place-tile-7``, with the clock wires estimated
on M5 (``set_wire_rc -clock -layer M5``) and all figures at the slow corner
unless marked, before any repair.

Slew
----

The builder's own settings gave a tree whose first buffers under the four
largest gates (``u_force.clk_live13``, ``u_accum.clk_early``,
``u_pair.clk_s3``, ``u_force.g_stage[10]``) each drive sixteen buffers spread
over the tile::

    clock slew: worst 84.3 ps at clkbuf_4_1_0_u_force.clk_live13/A, 70 of 9206 clock network pins over 60 ps
    (typical corner) clock slew: worst 65.3 ps at clkbuf_4_1_0_u_force.clk_live13/A, 26 of 9206 clock network pins over 60 ps

With a buffer every 30 um and at branch points 15 um long, the worst pin at
the typical corner is the root buffer's input at 44.7 ps, and at the slow
corner the same pin at 64.4 ps, with no other pin over 60 ps.

Padding and the port-fed gates
------------------------------

The builder balances each gate's subtree with delay buffers above the gate,
and overshoots where the subtree is small. The 64-flop table groups came out
up to 41 ps after the mean, the 384-flop groups 25 ps before it, and the 10
ungated port registers, behind a chain of 13 delay buffers, 38.6 ps after it.
``trim_clock_padding`` takes out padding buffers under which every register is
later than the mean by more than half the buffer's delay. It removed 11.

The worst path after the tree was the enable of the broadcast port gate::

    Startpoint: bc_cmd[2] (input port clocked by clk)
    Endpoint: u_port.u_gate_bc.u_cell (rising clock gating-check end-point clocked by clk)
    ...
                                -145.14   slack (VIOLATED)

The port registers are gated by ``bc_take`` and ``xb_take``, which are formed
from ``bc_valid``, ``bc_cmd`` and ``xb_valid`` in the same cycle (RTL
``tile_port``). The enable must meet the gate's clock pin, which the builder
put 174 ps ahead of the mean arrival, so the 300 ps that the tile has for a
port path shrank to about 125 ps, less the gate's setup time of 61 ps. The two
port-fed gates now drive their registers through a tree of their own (one
BUFx12f beside the gate, two BUFx16f at the centres of the west and east
halves of the registers), which the builder leaves alone, and their clock pins
are then delayed until the latest register stands 38 ps after the mean. That
brought the enable to -78 ps before repair, with the registers 3 ps apart.

Repair
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
     - Hold (SS and FF)
     - Hold buffers
     - Port registers (SS)
   * - cts-tile-1
     - as above
     - -65.1 ps
     - -164 ps
     - +7.9 ps
     - 2,200
     - -41.1 to +29.3 ps
   * - cts-tile-2
     - clock cells dont_touch during repair
     - -23.3 ps
     - -29 ps
     - +7.9 ps
     - 2,412
     - -18.5 to +16.3 ps

In ``cts-tile-1``, setup repair reached -19.5 ps and then ended at -74.6 ps,
after it had swapped seven clock buffers to SLVT, among them the root, which
moved the mean arrival from 343 to 314 ps and pulled the broadcast gate's
clock pin earlier. ``repair_after_tree`` now marks every buffer and gate of a
clock network dont_touch first. In ``cts-tile-2`` setup repair ends at
-18.5 ps on the two port-fed gates alone (1,017 s, 1.45 GB)::

    final |       2 |    1145 |      302 |      8 |    30 |    +0.5% |  -18.499 |      -38.0 |      -18.5 |      2 | u_port.u_gate_bc.u_cell/ENA
    [INFO RSZ-0046] Found 1601 endpoints with hold violations.
        final |       0 |    2412 |            0 |    +2.9% |   8.002 |   0.000 | u_pair.dk4[0]$_DFF_P_/D
    clock clk at SS: mean arrival 343.4 ps over 6480 registers (-29.9 to +35.7), 216 port registers -18.5 to +16.3 ps
    clock clk at FF: mean arrival 181.2 ps over 6480 registers (-16.3 to +18.5), 216 port registers -8.8 to +8.9 ps

The enable path has 97 ps of logic after the port buffer, all of it SLVT,
against a gate setup time of 62 ps. Of the flop pins that the hold buffers
end at, 1,416 are SI and 144 are D: they sit on the scan shift paths (QN to
SI with no cell between) across groups whose arrivals differ by up to 65 ps. Both trees were built with both corners loaded, so the
builder runs without dummy loads, which stop it there (CTS-0118).
