cts-top-5: clock trees on the routable placement
================================================

``tree-top`` (195 s) and ``cts-top`` (4,267 s and 4.2 GB on six threads) on
the database of ``place-top-11``, with the scripts of ``cts-top-4``::

    clock padding: removed 18 buffers
    clock tree, round 0: registers -132.7 to +59.7 ps around the mean 898.8 ps
    clock tree, round 5: registers -60.5 to +47.6 ps around the mean 899.7 ps
    clock tree: 100 cells moved up a buffer, 0 delay buffers taken out, 160 delay buffers added
    clock clk at SS: mean arrival 899.3 ps over 14417 registers (-60.1 to +47.0),
      1111 port registers -20.8 to +46.2 ps, worst at u_pass_west.stored[50]$_DFF_P_/CLK
    axi_clk arrives 5.8 ps before the register block's clk flops, 31 delay buffers
    worst slack max -293.08                      (before repair)
    [INFO RSZ-0032] Inserted 32 hold buffers.
    worst slack min -96.59
    clock clk at SS: mean arrival 873.1 ps over 14417 registers (-105.2 to +72.5),
      1111 port registers -50.3 to +72.5 ps      (after repair)
    worst slack max -191.88
    tns max -27282.08

Balancing brought the registers to -60 to +48 ps, as in ``cts-top-4``, but
the west pass-through stage stayed 46 ps late. Its clock comes along the
south edge through wire buffers about 47 um apart, and a subtree may only
move up past a parent within 60 um, so none of its cells could move.

Repair then moved the arrivals again: the mean fell by 26 ps at SS and the
spread widened to -105 to +73 ps. The top's clock stage calls repair
without ``hold_clock_tree``, which the tile's flow uses to mark every clock
cell ``dont_touch``, so setup repair resized clock gates whose enables
missed. The worst setup paths are those enables, ``fill_valid`` into the
fill stage's beat gates (-192 ps), whose gates moved up the tree and so see
the clock earlier, and the fill stage's write data into the grid SRAMs
(-173 ps). The worst hold path is the scan enable into the hub's
pass-through stage (-97 ps), which counts only with the enable free, and
then ``rst_n`` into ``u_csr.core_ok`` (-74 ps).

Both causes are in the flow: the clock cells must be held during repair,
and a clock gate must not move up where its enable cannot follow. The
the balancing step alone on the same ``tree.odb`` (four threads, one
corner, no repair) was run with clock gates kept in place and a reach of 100 um::

    clock tree: 58 cells moved up a buffer, 0 delay buffers taken out, 167 delay buffers added
    clock clk at default: mean arrival 901.7 ps over 14417 registers (-62.7 to +70.3),
      1111 port registers -15.4 to +32.7 ps, worst at u_csr.pairs_high[18]$_SDFF_PP0_/CLK
    u_pass_west  n=288  min 2.2  max 12.2  mean 7.8

The west stage comes to within 12 ps of the mean and the port registers to
-15 to +33 ps. ``flow/msm_top/cts.tcl`` now has both changes and holds the
clock cells before repair. The full stage has not been run with them.
