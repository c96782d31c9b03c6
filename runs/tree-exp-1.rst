tree-exp-1: buffer spacing of the top's clock tree
==================================================

The top's clock arrives at its registers about 950 ps after the port at SS,
so the 5% derates cost tens of picoseconds on every path whose launch and
capture branches part early. In ``signoff-top-4`` the path from SRAM 6 into
``u_collect.res_data[90]`` (-12.4 ps) launches from the register tree, behind
a chain of 25 delay buffers (650 ps) at the port, and captures under a clock
gate on the macro tree, so the two branches share only the port and the
reconvergence credit is zero. This run asked whether a faster tree would cut
the latency that both branches carry.

Three copies of the tree stage ran on the placement of the pin-register
rebuild (``clean-2``, ``place.odb`` of the current flow), with the tree
builder's buffer distance at 30 um (the flow), 60 um and 90 um, and
``repair_clock_nets -max_wire_length`` at 50, 100 and 150 um. The reports
come from each ``tree.odb`` with placement parasitics, before ``cts.tcl``
balances and repairs::

    30 um  macro tree depth 12, 332 delay buffers, mean arrival 990.1 ps at SS, 640.2 ps at FF,
           11 clock pins over 60 ps (206.0 ps worst), tiles' clock pins 581.5 to 682.8 ps
    60 um  macro tree depth 8, 319 delay buffers, mean arrival 925.9 ps at SS, 608.7 ps at FF,
           163 clock pins over 60 ps (211.3 ps worst), tiles' clock pins 515.7 to 632.5 ps
    90 um  macro tree depth 8, 314 delay buffers, mean arrival 920.1 ps at SS, 606.2 ps at FF,
           202 clock pins over 60 ps (306.5 ps worst), tiles' clock pins 517.0 to 624.2 ps

Wider spacing took four levels off the macro tree but only 64 to 70 ps off
the mean arrival, since the builder fills the difference with delay buffers
that balance the tiles (whose Liberty gives them 250 ps of insertion) against
the clock gates and the register tree. It put 15 to 18 times as many clock
pins over 60 ps, against sign-off's 60 ps limit on register clock pins at TT
(59.3 ps in ``signoff-top-4``). The flow keeps 30 um.

The derate on the unshared branches is therefore a matter of where the
register tree's delay chain hangs, not of the tree's speed. Moving that chain
below the macro tree's root buffer would share about 137 ps of the clock path
and give back about 14 ps on every path between the two trees; it was not
tried in this rebuild.
