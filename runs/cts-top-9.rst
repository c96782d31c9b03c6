cts-top-9: the repaired tree on place-top-12
============================================

``cts-top`` (2,541 s and 4.3 GB on eight threads) from the ``tree.odb`` of
``place-top-12``, as ``cts-top-8`` but with hold repair allowed up to 40%
new cells. Balancing gave the same tree as in ``cts-top-8`` (registers -43
to +39 ps, port registers -16.5 to +30.9 ps at SS). Repair::

    setup repair, final: WNS -58.4 ps at u_collect.u_gate_out.u_cell/ENA, 7 endpoints
    [INFO RSZ-0046] Found 9075 endpoints with hold violations.
    final |  1 | 14900 | 0 | +0.8% | -35.842 | -2589.018 | g_col[4].u_col.tile_stall$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 14900 hold buffers.
    worst slack min -35.76                  (after legalization)
    tns min -1935.17
    clock clk at SS: mean arrival 826.9 ps over 14417 registers (-43.1 to +38.8),
      1111 port registers -16.5 to +30.9 ps
    clock clk at FF: mean arrival 506.6 ps, 1111 port registers -10.5 to +33.5 ps
    clock slew: worst 103.5 ps at wire19893/A, 12 of 21061 clock network pins over 60 ps
    worst slack max -74.51
    tns max -4446.02
    Design area 139318 um^2 84% utilization.

The clock cells were held, so the arrivals after repair are those of the
balanced tree. The hold buffers cost setup where both checks bind on one
path: the worst setup paths after repair are ``fill_data[41]`` into
``u_fill.beat[41]`` (-74.5 ps) and ``res_ready`` into the collector's clock
gates (-70.3 ps). Both ports count their budgets from the mean arrival with
a minimum delay of 0, so at SS they need about 107 ps of hold delay that the
slow corner then also pays in setup. The worst hold paths left are scan
paths into the column stages and the register block's AXI read data
(-13.8 ps in the axi_clk group).

The stage wrote ``cts.odb`` and then stopped with ``invalid command name
"_expanded"`` at line 432 of a 431-line script: ``cts.tcl`` was edited and
restored in the working tree while the run read it, and the interpreter
read its last lines from the changed file. The database and the log were
complete; ``groute-top-6`` reads this ``cts.odb`` with make told that it is
current (``-o``). A script is no longer edited in a tree where a run is
reading it.
