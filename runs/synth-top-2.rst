synth-top-2: the top's RTL pipelined and cut for size
=====================================================

RTL ``548508e``, synthesized with the recipe of ``make synth-top`` (the
tile's port view, ``flow/synth/synth.tcl``) into a folder of its own, and
timed with the commands of ``flow/synth/timing.tcl``: SS, ideal clocks, no
wires. Yosys took 124 s and 0.33 GB. The figures before are those of the
netlist of ``838c31e`` that ``place-top-3`` placed.

Cause
-----

Yosys maps every adder as a ripple of majority cells, about 50 ps a bit at
SS, and ABC maps each unit alone, so an output that another unit decides on
is mapped as if it had the whole cycle. The hub's worst paths chained both:
the grid engine looked up four rank addresses through 16-way picks, checked
bank and slot clashes and the bucket, took a prefix of the reads and sent
them as combinational outputs into the bank registers' priority chain.

Fix
---

The grid engine now prepares the group of reads for the next cycle in
registers, from both groups that can come next, including the banks and
rows that the bank registers take, so a decision needs only the stall. The
collector passes the banks of its pulls a cycle ahead for this. Wide adds,
compares and barrier conditions that fed decisions were registered or
formed ahead of the late signal: the engine's flags, the rounds, the line
walks, the readout, the collector's barriers and line steps, the
sequencer's idle conditions, TILE_EN comparison, BUSY and neighbor
availability, and the counters of the register block in 16-bit parts.

For size, the column result queues, the descriptor queue head and the grid
bank write selection became one-hot AND-ORs: the kit has no multiplexer
cell, and binary picks cost about nine cells a bit.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack before (ps)
     - Slack after (ps)
   * - ``s_axi_awready``, ``s_axi_wready``
     - -341
     - -277
   * - ``s_axi_arready``
     - -317
     - -208
   * - ``u_xbar.u_gate_pick`` enable
     - -297
     - above 150
   * - ``u_bank.grid_address``
     - -267
     - 132
   * - ``u_grid`` (candidates, rounds, rank gates)
     - -194
     - 46 (``read_rows``, prepared rows)
   * - ``u_seq.partial``
     - -81
     - above 150
   * - ``u_csr.pairs_low``
     - -40
     - above 150
   * - endpoints below 0 ps
     - 352
     - 3
   * - endpoints below 150 ps
     - 671
     - 152

The worst functional endpoints left under 150 ps::

    46.1  u_grid.read_rows        prepared read rows, from the group index
    53.2  u_collect.pullable      grid pull flags
    57.5  u_seq.home_room         ring pointers from the fill parser
    60.5  u_collect.waiting       words waiting in the column queues
    62.7  u_grid.entry_count      prepared read count
    69.8  u_grid.read_banks       prepared read banks
    89.1  u_fill.queue_count      descriptor count, with the sequencer's pop

The three AXI ready outputs are the only failing endpoints. Their flag is a
``clk`` flop, and the interface requires the ready outputs low at the first
``axi_clk`` edge after ``rst_n`` is sampled low at any ``clk`` edge,
including the one in the middle of an ``axi_clk`` cycle. A path launched
there has no time at all against the 889 ps output budget, so it fails by
the flop and one gate however it is built.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ``top_col``, six copies
     - 21,298
     - 17,561
   * - ``top_collect``
     - 8,057
     - 8,082
   * - ``top_grid``
     - 6,481
     - 5,936
   * - ``top_fill``
     - 5,514
     - 4,760
   * - ``top_seq``
     - 4,861
     - 5,160
   * - ``top_bank``
     - 4,224
     - 3,638
   * - ``top_csr``
     - 1,843
     - 1,942
   * - ``top_xbar``
     - 1,374
     - 1,368
   * - ``top_pass``, three stages
     - 1,152
     - 1,152
   * - ``top_bcast``, ``msm_top`` glue and SRAMs
     - 139
     - 139
   * - total
     - 54,942
     - 49,738

Of the 49,738 cells, 4,106 are buffers and ties. SLVT is 6.4% of the cells,
and the cell area is 7,811 um2.

Function and rate
-----------------

The block bench passes all its runs on this RTL (``signoff run --only
lock,design,bench``, 739 s, the runs themselves 32 s), and the workload
still shows 10.956 pairs a cycle. The grid case's transfers take 1 to 22%
more cycles than before, because a group that is only partly read leaves
the rest of its cycle unused and a round of one group waits a cycle between
rows (the 384-word transfer of its third phase 605 cycles instead of 494).

Not checked here: placement, wires, hold and the scan enable, which the flow
times.
