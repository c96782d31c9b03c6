eco-tile-2: the clock gate of the broadcast port one Vt faster
===============================================================

``eco-tile`` (90 s, four threads) on ``route.odb`` of ``route-tile-1``, with
``flow/msm_tile/eco.tcl`` changed so that a clock gate whose enable is the
failing endpoint moves one Vt faster itself. A gate met on the way, and
every other cell of the clock network, stays as it is. The gate keeps its
``dont_touch`` mark (``swap_vt`` in ``flow/common/final.tcl``)::

    eco round 0: 2 paths under 2.0 ps, 5 cells one Vt faster
    eco round 1: 1 paths under 2.0 ps, 7 cells one Vt faster
    eco: 12 swaps
    worst slack max 7.96
    tns max 0.00

Round 0 makes the four swaps of ``eco-tile-1`` on the ``rs_valid`` path and
moves ``u_port.u_gate_bc.u_cell`` from ICGx1 RVT to LVT, whose gating setup
at SS is about 41 ps against 57 ps. The gate's clock output then comes a few
ps earlier, so round 1 finds ``bc_data[6]`` into ``u_port.bc_data_q[6]``
within 2 ps and moves its six buffers and the flop to LVT. All twelve are
twins of the same footprint, so the routes stay.

On the final layout (``final-tile``, extracted): setup +7.7 ps at SS, hold
+19.7 ps at SS, +10.7 ps at TT and +2.7 ps at FF, no slew, capacitance or
fanout violation at any corner. The views were written again from it, one
corner a session. The LEF and the port view are the same as before; the
Liberty files differ in the timing of the broadcast pins, where the tile's
setup and hold needs fell by 10 to 18 ps.

The netlist checks model the gate's LVT twin (``tb/tile/icg_model.v``):
the scan shift through the four chains and the four-state reset run of the
final tile pass on this netlist (``make scan-tile``, ``make reset-check``).
