cts-top-1: first clock trees of the top
=======================================

A trial of ``flow/msm_top/cts.tcl`` on the database of ``place-top-5`` (RTL
``b1efb11``). The tile's Liberty view at the time came from the placed tile
with no tree, and gave each tile's clock pin the whole clock net as load and
1,111 ps of insertion delay. The tree builder balanced the top's registers
to that and reached 1.8 ns of latency, with 894 ps of slew at the tile pins,
so the trial used views written from the tile's first tree instead (about
400 ps of insertion at SS, 12 fF on the clock pin), from a scratch folder.
Setup repair was left out, since the RTL of this placement was already
superseded.

What the tree needed
--------------------

* The tree builder stops on its dummy loads with two corners loaded
  (``CTS-0118``), so it runs with ``-dont_use_dummy_load``.
* Hung straight on a register leaf, an SRAM clock pin slowed the leaf to
  158 ps of slew. Each SRAM now has a buffer of its own on that leaf.
* Leaves that the builder stretched to a tile's clock pin 117 um away had
  230 ps of slew. Buffers at most 30 um apart and 15 um from branch points,
  and ``repair_clock_nets`` at 50 um, took the worst clock slew at SS to
  86 ps, on one SRAM buffer (32 pins over 60 ps).
* The ``axi_clk`` tree reaches its flops about 790 ps before the register
  block's ``clk`` flops. Delay buffers at its root, added in rounds of four
  fifths of the estimated count, closed that to 6.8 ps with 31 buffers.

Figures at SS, estimated wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk`` mean latency at the registers
     - 923 ps (565 ps at FF)
   * - ``clk`` registers around the mean
     - -141 to +96 ps
   * - port registers around the mean
     - -109 to +96 ps (aim 30 ps)
   * - ``axi_clk`` registers around the mean
     - -11 to +11 ps
   * - tree delay buffers placed by the builder
     - 350
   * - hold repair
     - 11,069 buffers, worst -162 ps, total -67 ns left

The hold misses that repair left all come from skew: ``east_in`` into the
west pass-through stage (-151 ps, those flops arrive 95 ps after the mean
while the port's minimum delay counts from the mean), the fill queue's
gated branches (-162 ps) and the AXI inputs (-59 ps). The tree leaves the
port registers and the gated branches of the hub too far apart. That, and
the tree's latency, is the next clock work; the top was not routed.
