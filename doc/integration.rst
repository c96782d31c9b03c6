Fussen-MSM integration notes
============================

These notes are for the chip team that places four copies of ``msm_top``.
The ports, formats and registers are in *Fussen-MSM interface*. The sizes and
the power grid are in *Fussen-MSM floorplan*.

Hand-off views
--------------

``make handoff`` collects each level's views from its final layout into
``build/handoff/msm_tile`` and ``build/handoff/msm_top``, with a SHA-256
manifest (``manifest.sha256``) and a short README. It stops on a missing
file and on views whose build stamp does not match the final layout.

.. list-table::
   :header-rows: 1

   * - View
     - Corners and modes
   * - GDS, LEF, final netlist
     - one each
   * - Liberty
     - SS, TT and FF, each written with one corner loaded and without a
       port driver, with setup and hold tables over the input slew and
       slew and load limits on the pins
   * - SPEF
     - one extraction of the final layout, given under the SS, TT and FF
       names
   * - SDC
     - functional and scan shift

The top's Liberty and LEF rest on the SRAM's typical-only view (with a 10%
derate at every corner), so their figures are estimates, and the SRAMs are
empty cells in the top's GDS. The tile's SS view gives each output its
longest clock-to-output path, and its TT and FF views the shortest, so that
hold at the top is read from the paths that bind it (run ``view-arcs-1``);
up to 10.5 ps of hold still lies between the FF view and flat timing on the
one path measured.
The tile's LEF obstructs each layer that it uses, from M1 to M6 and the
implant layers, over the whole tile from its core's lower left corner to
its upper right corner, whatever its routes reach, so that the view written
before the tile is routed and the final one are the same file; its pins
lie on its west and south edges, clear of the obstructions' new part.

Clocks and resets
-----------------

``clk`` (889 ps) and ``axi_clk`` (1,778 ps) must arrive with their rising
edges aligned at the block's pins, ``axi_clk`` being the chip's divide-by-two
of ``clk``. The block has no synchronizer, so a skew between the two at the
pins counts directly against the paths between them. Both resets are
synchronous and active low, and must be held for at least 8 ``clk`` cycles
(``rst_n``) and 2 ``axi_clk`` cycles (``s_axi_aresetn``). ``rst_n`` is
registered at its pin, so the stream and AXI ports follow it one ``clk``
cycle later: the first fill beat after a reset can be taken in the second
cycle after the first edge that samples ``rst_n`` high.

In shift mode both clocks run at 10 ns and ``scan_en`` is high. The block has
sixteen chains between ``scan_in`` and ``scan_out``. Chain 15 holds the
``axi_clk`` flops and the others the ``clk`` flops with the tiles' chains.
``SDFHx1`` has only an inverted output, so a chain inverts its data an odd or
even number of times according to its length.

Port budgets
------------

Port delays count from the mean clock arrival at the block's own registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
   * - ``fill_*``, ``res_*``
     - 400 ps of 889
   * - ``east_in``, ``east_out``
     - 356 ps of 889
   * - ``s_axi_*``
     - 889 ps of 1,778
   * - other functional ports
     - 400 ps of 889
   * - every port in shift
     - 4 ns of 10 ns

The pass-through bus takes exactly three ``clk`` cycles from ``east_in`` to
``east_out`` in the same bit order, and it is not reset.

Pins and power
--------------

The fill and result streams are on the north edge at the centre, the AXI
slave, clocks, resets and scan on the south edge at the centre, ``east_in`` on
the west edge and ``east_out`` on the east edge, both at the height of the
pass channel. Signals route on M1 to M7, and M8 and M9 carry power only. The
block's power is fed from bump pads on M9 at a pitch of about 50 um for each
rail, and the static drop inside the block stays within 2.5% of the supply,
leaving 0.5% to each tile.

The chip-level analysis should count each SRAM at 3.5 mW.

Known misses
------------

Both levels pass the sign-off command on the current RTL and layouts. The
open items, each with its figure and run, are listed in ``signoff/pending``
and in the README's status table: the top's port registers against the
plan's 30 ps, hold at FF in flat timing across the tile edge (one path from
a tile's output into the top), a single ``make signoff`` from an empty
checkout within a session, and the grid read rate against the
specification's table. The top's figures for the SRAM paths, power and IR
drop rest on the SRAM's typical-only view and are estimates; the IR drop
is 0.0009 points inside its 2.5%.
