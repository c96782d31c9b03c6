eco-top-1: Vt-swap ECO and final layout of the routed top
==========================================================

``eco-top`` and ``final-top`` at ``b1612a9`` on the routed database of
``droute-top-2`` (with its 8 M4 spacing violations), on 14 threads. The ECO
stage took 651 s (2.9 GB), the final stage 76 s.

Timing on the extracted routes, SS and FF loaded together, scan enable held
(``build/msm_top/eco.log``)::

    before the swaps: setup: worst -82.4 ps, 548 failing endpoints, total -9237.0 ps
    before the swaps: hold: worst -14.7 ps, 111 failing endpoints, total -780.5 ps
    eco round 0: 589 paths under 2.0 ps, 2295 cells on them, 2242 one Vt faster
    eco round 1: 36 paths under 2.0 ps, 127 cells on them, 121 one Vt faster
    eco round 2: 16 paths under 2.0 ps, 26 cells on them, 21 one Vt faster
    eco round 3: 12 paths under 2.0 ps, 6 cells on them, 1 one Vt faster
    eco round 4: 12 paths under 2.0 ps, 7 cells on them, 2 one Vt faster
    eco round 5: 12 paths under 2.0 ps, 6 cells on them, 1 one Vt faster
    eco: 2388 swaps, 79 undone for hold
    after the swaps: setup: worst -42.3 ps, 9 failing endpoints, total -139.8 ps
    after the swaps: hold: worst -14.7 ps, 105 failing endpoints, total -764.6 ps

The swaps took the result register's path from ``res_ready`` (-101.9 ps at
global route) and the collector's gate enables out of the failing list.
What fails after them (``build/msm_top/eco_setup.rpt``, ``eco_hold.rpt``)::

    SS setup -42.28 u_csr.cutoff_pending$_SDFF_PN0_ -> u_seq.u_gate_counts.u_cell
    SS setup -22.92 u_csr.cutoff_pending$_SDFF_PN0_ -> u_seq.g_queue[1].u_gate_data.u_cell
    SS setup  -7.77 u_csr.cutoff_pending$_SDFF_PN0_ -> u_grid.u_gate_sizes.u_cell
    SS setup  -1.29 fill_valid -> u_fill.fill_ready$_DFF_P_
    FF hold  -14.68 east_in[195] -> u_pass_west.stored[195]$_DFF_P_
    FF hold  -14.61 east_in[108] -> u_pass_west.stored[108]$_DFF_P_
    SS hold  -12.20 rst_n -> u_csr.core_ok$_DFF_P_

Setup: one control register of the CSR block (``cutoff_pending``) feeds the
sequencer's and the grid's clock-gate enables, which no Vt swap reaches
further. Hold: the pass-through inputs into the west stage miss by up to
14.7 ps at FF once the routes are extracted, and ``rst_n`` into the axi_clk
register ``core_ok`` by 12.2 ps at SS. Neither a Vt swap nor a resize fixes
hold; both need delay cells and a routing ECO, which this stage does not do.

The final layout (``build/msm_top/final.png``, scaled down): ``runs/final-top-1.png``.

.. image:: final-top-1.png
   :width: 600
