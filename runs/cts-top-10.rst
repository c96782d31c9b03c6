cts-top-10: scan chains ordered by clock after the tree
=======================================================

``tree-top`` and ``cts-top`` (2,572 s and 4.3 GB on four threads) from the
database of ``place-top-12``, as ``cts-top-9`` but with each clk chain
ordered by clock after balancing (``order_chains_by_clock`` in
``flow/msm_top/chains.tcl``): a chain keeps its members and both ends, and
its flops are grouped by the net on their clock pins::

    scan chain 0: 964 elements in 110 clock groups
    ...
    scan chain 14: 966 elements in 114 clock groups
    scan chains by clock: 11367 scan inputs moved, 34 buffers removed
    setup repair, final: WNS -57.3 ps at u_collect.u_gate_out.u_cell/ENA, 8 endpoints
    [INFO RSZ-0046] Found 4783 endpoints with hold violations.
    final |  0 | 8157 | 0 | +0.4% | 10.003 | 0.000 | g_col[1].u_col.g_tile[1].g_entry[2].word[17]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 8157 hold buffers.
    worst slack min -14.37                  (after legalization)
    tns min -156.77
    clock clk at SS: mean arrival 826.9 ps over 14417 registers (-43.1 to +38.8),
      1111 port registers -16.5 to +30.9 ps
    clock slew: worst 103.5 ps at wire19893/A, 12 of 21061 clock network pins over 60 ps
    worst slack max -69.08
    tns max -7104.88

Against ``cts-top-9`` on the same tree, the hold misses before repair fall
from 9,075 to 4,783 endpoints, and hold repair meets its 10 ps margin with
8,157 buffers instead of stopping at -35.8 ps after 14,900. The same
grouping on the balanced database of ``cts-top-8`` had cut the scan paths
short of hold at FF from 2,744 to 458, for 18 mm more scan wire (42 to
60 mm, driver to SI). A scan shift through all 16 chains of that database's
netlist, with the tiles' final netlist, passed (``scripts/scan_shift.py``,
7,698 shift cycles).

Legalization leaves hold at -14.4 ps (157 ps TNS), which the repair after
global route takes up. The worst setup paths are ``res_ready`` into the
collector's output gate and skid registers (-69.1 ps): the port has 400 ps
of budget and fans out to the enables of 128 skid registers and two clock
gates.
