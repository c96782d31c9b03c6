Fussen-MSM verification
=======================

The block is verified at its ports by one self-checking testbench,
``tb/msm_tb.sv``, written from *Fussen-MSM interface* and independent of the
RTL. It drives ``msm_top`` with the stimulus that the reference model writes
into ``tests/cases/`` and compares every result beat and every register read
with the model's. The pair tile is tested where it stands, as
``dut.g_tile[0].u_tile`` and its eleven copies, by the same runs. The tile's
sign-off also runs the tile testbench (*Fussen-MSM pair tile*, section "Tile
testbench"), which drives one tile at its own ports in ways that the top's
sequencer never does.

Case files
----------

The model writes each case into its own folder ``tests/cases/<case>/``, and
the bench reads them from the project's root with ``$readmemh``. Every file
begins with a comment line that names its generator. A case has one to four
phases, numbered from 0.

.. list-table::
   :header-rows: 1

   * - File
     - One line holds
   * - ``info.hex``
     - 64-bit values: first the number of phases P, then for each phase its
       fill beats, expected lines, candidate pairs, home atoms and
       short-range passes
   * - ``axi_<p>.hex``
     - an AXI operation done before the phase's fill, 16 hex digits: bits
       [63:60] the operation (1 write), [43:32] the byte address, [31:0] the
       data; the last line is all F
   * - ``fill_<p>.hex``
     - a 128-bit fill beat, 32 hex digits
   * - ``expect_<p>.hex``
     - 136 bits, 34 hex digits: the line type in [135:128] and the beat in
       [127:0]; type 01 is a force record, 02 a readout beat, 03 a barrier
       and FF the end
   * - ``check_<p>.hex``
     - an AXI operation done once the phase's results are in and BUSY is 0,
       in the format of ``axi_<p>.hex``; operation 2 reads and compares
       exactly

Bench structure
---------------

The bench generates ``clk`` from ``+period_ns`` and ``axi_clk`` by toggling it
on every rising edge of ``clk``, so the rising edges are aligned. Every input
changes 10 ps after a rising edge of ``clk`` and every output is sampled on the
falling edge, so no flop sees an input change at its own edge, whichever
process the simulator runs first.

A case has up to four phases. For each phase the bench:

#. runs the AXI operations of ``axi_<p>.hex``,
#. sends the fill beats of ``fill_<p>.hex`` and arms the expected results of
   ``expect_<p>.hex``,
#. waits until every expected line has been matched and every fill beat
   taken,
#. reads ``STATUS`` until BUSY is 0, and
#. runs the reads of ``check_<p>.hex``, each compared exactly.

A result beat is matched inside the current segment, which runs up to the
next barrier line. A beat whose top bits are 2'b01 is first compared with the
next force record of the tile named in bits [123:120], and otherwise with the
next readout beat. A beat that matches neither, or arrives when no result is
expected, fails the run. The segment closes when all its lines have been
matched, so records cross a barrier only in the right order, and each
expected line is consumed exactly once.

The bench also predicts every force record itself. It keeps a shadow of the
registers that it has written (the table through ``TABLE_INDEX`` and
``TABLE_DATA``, ``CUTOFF``, ``SEG_SHIFT`` and ``TILE_EN``), follows the atoms
and short-range descriptors of each phase's fill stream, and works every pair
through the steps of the interface's pair arithmetic table. Where the whole
table is known, each expected force record must equal this prediction as well
as the model's line. For its own grid passes the bench keeps a copy of the
grid banks and works every line through the interface's stencils. The two
agree on all 1,094 force records of the cases (the bench runs of
signoff-tile-9, each case's line "force records also equal to the bench's
pair arithmetic" summed), so the bench is an independent
check of the model as much as of the RTL. After ``rst_n`` the table counts
as unknown until it is loaded again.

The bench loads its own configurations under a partial mask. ``TILE_EN``
takes effect only when a descriptor starts, so the bench writes the mask,
starts a grid pass of its own (a restriction of 256 words, about 300
cycles) and writes the shift, the cutoff and the table while that pass runs.
The writes wait for the end of the pass and then reach the tiles one after
another, the table entry first. The table load starts at the segment of the
new cutoff, which the pairs just inside it use in every tile.

The AXI4-Lite master is a pair of tasks, one for writes and one for reads,
which can run at once. Each presents its request at a ``clk`` edge of a given
phase: phase 0 is an edge where ``axi_clk`` rises, phase 1 one where it falls,
which is the latest a request can change within its 889 ps input budget. The
operations of a case file alternate between the two phases. The fill stream
parser in the bench follows the headers so that it can find grid and readout
descriptors, which it uses only to time grid transfers.

Checkers
--------

These run in every test, from the first cycles of the power-on reset.

.. list-table::
   :header-rows: 1

   * - Checker
     - Rule
   * - Result stream
     - ``res_valid`` stays high and ``res_data`` stays unchanged while a beat
       waits for ``res_ready``
   * - Results
     - every expected record and readout beat is seen exactly once, per tile
       in order, readout beats in exact order, barriers respected, nothing
       extra
   * - Core reset
     - ``fill_ready`` and ``res_valid`` are low in every cycle after a
       ``clk`` edge at which the pin register (``rst_n`` of the edge
       before) is low, and ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` are low at every ``axi_clk`` edge that ends an
       ``axi_clk`` cycle which started with the pin register low
   * - AXI reset
     - every ready and valid output of the slave is low in an ``axi_clk``
       cycle after an edge that sampled ``s_axi_aresetn`` low
   * - AXI handshakes
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` hold with their data until
       taken, come only for an open transfer, always answer OKAY, and
       ``s_axi_awready`` rises with ``s_axi_wready``
   * - Pass-through
     - ``east_out`` equals ``east_in`` of three ``clk`` cycles before, bit
       for bit, from the fourth cycle of the run to its end, through every
       reset
   * - Force prediction
     - every expected force record equals the bench's own pair arithmetic
       whenever the table is known, and each pass gives each tile exactly
       the records, in slot order, that the expected lines list
   * - Progress
     - a phase that takes no fill beat and sees no result for 20,000 cycles
       fails, and so does a run past 200,000 cycles

Runs
----

Each run is one plusargs entry of ``design.json``. Runs that print a rate
divide the case's candidate pairs by the ``clk`` cycles from the first fill
beat taken to the last result beat, summed over its phases.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it does
     - Covers
   * - ``test=workload``
     - ``workload``
     - the sustained workload with a random pass-through bus; prints
       ``FIGURE pairs_per_cycle`` and ``FIGURE mean_home_group`` and fails
       below 10 pairs a cycle
     - R1, E3, activity for power
   * - ``test=cells``
     - ``cells``
     - home cells of 44, 48, 49, 52 and 60 atoms, bit-exact; prints the rate
     - R1
   * - ``test=grid``
     - ``grid``
     - restriction and prolongation along each axis with readouts, a fill
       and a readout from the odd word 2,041 that wrap, and passes along x,
       y and z of one line a tile, so that each tile starts a line under the
       line number of the last line in its window; then ten
       passes of the bench's own on random points (many near full scale, so
       that sums saturate), random region sizes down to two-point lines,
       half of them chained on the last result, over a random set of enabled
       tiles, with readouts and one odd readout that wraps past word 2,047;
       each readout first reads the last two words of its region, which are
       written back last; ``TILE_EN`` changes four times at random while the
       descriptors run; prints the grid input words a cycle before each
       readout; then on each tile alone a restriction along z of four
       lines of four words, followed at once by a readout of its last two
       words and then the whole result
     - R4, R5, R6
   * - ``test=mode``
     - ``mode``
     - a short-range pass, then grid passes along x and y on its result
     - R6
   * - ``test=backpressure +seed=1``
     - ``backpressure``
     - ``res_ready`` held low for stretches of up to 1,500 cycles or toggled
       at random, fill beats with random gaps; the case ends with a cell of
       52 atoms, whose second pass leaves eight tiles to answer EMPTY behind
       full result queues, and with prolongations along x and y whose lines
       all write back into one bank in step, a restriction chained on the
       last of them, and readouts of each result's tail before the whole
     - R3, R4, S1, S2, S3
   * - ``test=quarter``
     - ``quarter``
     - a readout under ``TILE_EN`` at tiles 0, 1 and 6, so that the tiles
       take that mask, then table and cutoff loaded and passes on those
       three tiles, then passes on all twelve, in which every tile meets
       neighbors exactly at ``CUTOFF`` and one unit inside it, and the same
       at a second ``CUTOFF`` that sets every bit below bit 30 that the first
       clears (``SEG_SHIFT`` 16), so each of these bits of every tile's cutoff
       register is seen at both values; then the last phase again twice on
       the bench's own configuration: a table of zeros loaded at tiles 0, 1
       and 6, in which every force must be 0, and a random table with a
       random ``SEG_SHIFT`` of 11 to 13 and a ``CUTOFF`` placed on one pair of
       the first pass, loaded while tiles 0, 1 and 6 are the only ones
       disabled
     - R7, S4
   * - ``test=axi``
     - ``axi``
     - the case with random ``s_axi_bready`` and ``s_axi_rready`` delays,
       then directed checks: DONE and ERROR set and cleared one at a time,
       ``COUNT_CLEAR``, ``TABLE_INDEX`` auto-increment over runs of writes
       starting in either phase, each byte strobe alone on every writable
       register, an unlisted address; then
       ``rst_n`` alone in the middle of AXI reads from each phase, with a
       write held across its release or presented right after it, so that
       the slave first sees it at the first ``axi_clk`` edge at which the
       pin register is high; then the case again with ``s_axi_aresetn``
       alone during its fill; the case holds grid and readout descriptors out of range and a
       descriptor stream cut across three headers
     - R9, R10
   * - ``test=resets +seed=2``
     - ``backpressure``, ``workload``, ``small``
     - ``s_axi_aresetn`` alone twice during the backpressure case, once in
       its fill and once in its results, from each phase, with the case
       finishing bit-exact and reads in the first cycle after each pulse;
       ``rst_n`` alone during the workload's results, both resets together
       during the backpressure case's results with a result beat waiting
       at the first edge that samples ``rst_n`` low, and each during the
       small case's fill, from each phase; after every ``rst_n`` the small
       case runs again bit-exact with its first fill beat offered in the
       second cycle after the release, the first in which it can be taken
     - R8, R10
   * - ``test=empty``
     - ``empty``
     - a cell of 52 atoms, whose second pass leaves eight tiles to answer
       EMPTY, a grid pass and a readout, then a pass of one home atom and
       three passes of 48 so short that each pass end waits for the drains
       of the last; then tile 3 alone, after its EMPTY answer, in four
       passes of four home atoms with ``res_ready`` held low for the first
       600 cycles, so that its drains wait for credits and each pass end
       must wait for the tile's own last word
     - S5
   * - ``test=idle``
     - ``workload`` registers only
     - the workload's configuration with RUN set, no descriptors and a still
       pass-through bus, for a quarter of the workload's length at 10 pairs
       a cycle (8,019 cycles); prints ``FIGURE idle_start_ns`` and
       ``FIGURE idle_end_ns``
     - idle power
   * - ``test=quarterload``
     - ``quarterload``
     - tiles 0, 1 and 6 with the workload's statistics and a still
       pass-through bus; prints ``FIGURE pairs_per_cycle`` with no bound
     - quarter-load power, S4
   * - ``test=prolong_x,pass_rate,status_done,axi_reset,mask_cost``
     - the bench's own
     - five tests in one run, each also a run of its own by name.
       ``prolong_x``: prolongations along x of 130 x 2 x 1 and 254 x 2 x 2
       and a restriction of 252 x 2 x 2 on all 2,048 words of random
       points, each followed by a readout of the upper half and the last by
       one of every word, so that line l of a destination must start at
       B + 2 l L and no other word may change. ``pass_rate``: four passes
       in one header on the standard table with 30 atoms in every cell, at
       p = 1 and p = 2 on all tiles, bit-exact, timed from the last record
       of the first pass to that of the fourth; fails below 99% of the
       rate of the pass scheme (11.82 and 12.0 pairs a cycle on twelve
       tiles, the home loads taking slots of their own at p = 1).
       ``status_done``: a readout of five words with a ``STATUS`` read
       swept over 24 cycles around its last beat; no read may show BUSY
       and DONE both clear. ``axi_reset``: a read of ``ID`` and a write to
       ``TABLE_INDEX`` issued at an ``axi_clk`` edge, with ``rst_n`` low
       from 0 to 15 ``clk`` cycles later; no transfer may be taken while
       the interface holds the readies low for the reset, the read must
       return ``ID``, and the write must read back as 0 when it was taken
       before the reset ended (it acts ahead of the register map's reset,
       which clears it) and as 7 after. ``mask_cost``: a readout of four
       words right after ``TILE_EN`` changes from all tiles to tiles 0, 1
       and 6, and right after it changes back, must show in ``BUSY_CYCLES``
       exactly the cost of a mask change (*Fussen-MSM top*, section
       "Short-range passes") more than the same readout under an unchanged
       mask, so a rank table rebuild of the wrong length fails.
     - R1, R10

One more test, ``test=gridrate``, is not a plusargs entry of ``design.json``
and runs by ``tb/top/run.sh gridrate``. It measures the steady grid read rate
on the bench's own passes, bit-exact, and prints each rate on a line
beginning with ``RATE``, which the sign-off command does not take as a
figure. A
``FIGURE`` line would become a figure of the sign-off record, and the record
check's item ``listed`` counts every figure that ``runs/signoff.csv`` does not
hold.

The idle window is shorter than the workload because idle power is a steady
average over any window, and all runs together must stay under 40 s of
simulation. Each reset is held at its minimum length: 8 ``clk`` cycles for ``rst_n`` and
2 ``axi_clk`` cycles for ``s_axi_aresetn``. During a re-run after ``rst_n``,
the case's AXI writes go in parallel with its fill, and its ``CTRL`` write is
held back to the end, so no descriptor can start before its configuration.

Rules taken where the interface leaves a choice
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Question
     - Rule in the bench
   * - Which cycles "while ``rst_n`` is low" covers, for a synchronous reset
     - The cycles after a ``clk`` edge at which the pin register is low,
       that is one cycle after the edges that sample ``rst_n`` low. At the
       first edge that samples ``rst_n`` low the pin register still reads
       high, so the transfers of that edge are judged like any other and a
       result beat that waits there must be held in the next cycle. A
       transfer at the next edge, the first at which the pin register is
       low, is taken as lost and is not judged.
   * - AXI ready outputs during core reset, which live on ``axi_clk``
     - Judged only where a handshake could happen, at ``axi_clk`` edges.
   * - Writes accepted just before ``rst_n`` is asserted
     - Their effect is not judged; the bench checks only writes accepted
       after the reset ends.
   * - A write open when ``s_axi_aresetn`` falls
     - Not retried and not judged. Reads of case files are retried, since
       they change nothing.
   * - What raises ``STATUS.BUSY``
     - Only what the register map names: a queued or running descriptor, or
       a result inside the block. A table or configuration write alone
       leaves BUSY low, so DONE does not rise after it.
   * - When ``s_axi_bvalid`` and ``s_axi_rvalid`` may rise
     - As AXI4 requires, only after the address (and data) handshake, never
       in its cycle.
   * - A grid pass with a field outside its range (axis 3, NX odd or 0, NY
       or NZ of 0, a restricted axis that does not divide), or with no
       enabled tile, and a readout of 0 or more than 2,048 words
     - Skipped with ``STATUS.ERROR``, as a short-range pass with n out of
       range is.
   * - Grid bank contents that no fill or pass has written since power-up
     - Unknown, since the banks are SRAMs without reset. The cases never
       read such a word, and the model stops with an error on a case that
       does, in a pass or in a readout. The gate-level runs fill the banks
       at random, so a case that read one would fail only there.

What is not covered
-------------------

The bench cannot see inside the block, so it does not check the bank
accesses a cycle of a grid pass (it prints the input words a cycle, which
include the waits between passes and the readout latency), the stall latency,
the credit counts or the clock-gate enables. Scan is not exercised here.
Four-state behavior after reset is left to the Icarus reset check, since
Verilator is two-state. A grid fill that meets a running grid pass is not
tried, since the interface leaves its order to the host. ``TILE_EN`` is
written during descriptors only in the bench's own grid passes, whose
results do not depend on which tiles work the lines. ``PAIRS_HI`` is read only as 0, because no
case reaches 2^32 pairs, and ``BUSY_CYCLES`` is checked only as nonzero, as
cleared and for the cost of a mask change.

Results
-------

All eleven runs pass on both configurations, in the runs ``top-bench-1``
(``signoff run signoff/msm_top.toml --only bench``) and ``bench-1``
(``signoff run signoff/msm_tile.toml --only bench,coverage``), Verilator 5.046
with one thread a run. The tile configuration runs the same eleven runs with
``dut.g_tile[0].u_tile`` as the design, and sign-off then follows every tile
copy. They passed again in ``bench-top-2``, after ``test=grid`` and
``test=empty`` grew, and in ``signoff-tile-9``. Since the core reset has its
pin register, they pass on both configurations in ``bench-top-3``, and the
times below are from that run. The times are wall times of single runs on the
shared machine. They move with its load by a fifth or more, so the 36 s of
the top's runs in all leave little room under the 40 s that the bench should
keep to.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Top
     - Tile configuration
   * - ``test=workload``
     - 10.96 pairs a cycle over 29,276 cycles, mean home group 44.2
     - 9.8 s
     - 7.7 s
   * - ``test=cells``
     - bit-exact, 253 force records
     - 1.8 s
     - 1.8 s
   * - ``test=grid``
     - bit-exact, 2,212 result beats of the case, 410 of the bench's own
       passes and 60 of the passes on single tiles
     - 4.3 s
     - 2.8 s
   * - ``test=mode``
     - bit-exact
     - 0.2 s
     - 0.2 s
   * - ``test=backpressure +seed=1``
     - bit-exact
     - 1.5 s
     - 0.8 s
   * - ``test=quarter``
     - bit-exact at both cutoffs, also on the zero and the random configuration
     - 3.1 s
     - 2.0 s
   * - ``test=axi``
     - bit-exact, every directed check passes
     - 3.7 s
     - 2.3 s
   * - ``test=resets +seed=2``
     - bit-exact after every reset, each first fill beat taken at the second
       edge after the release
     - 3.9 s
     - 2.9 s
   * - ``test=empty``
     - bit-exact
     - 0.8 s
     - 0.6 s
   * - ``test=idle``
     - nothing started
     - 2.5 s
     - 1.4 s
   * - ``test=quarterload``
     - bit-exact
     - 4.4 s
     - 3.6 s
   * - All runs
     -
     - 35.8 s
     - 26.1 s

The table predates the combined run of five tests. With ``mask_cost`` in
it, all twelve runs of the top passed in ``bench-top-5``, the combined run
in 4.3 s and all runs in 28.7 s of simulation.

The grid rates are far below the 5.33 reads a cycle that the specification
plans for restriction. They are measured from the ports over whole passes
and their waits, so they bound the pass rate from below, but the gap is too
large to be latency alone. The steady rates of long passes come from
``test=gridrate`` (run ``grid-rate-2``): where the lines of a group lie in
different banks (along y and z with NX = 32), 2.87 input words a cycle in
restriction and 1.38 in prolongation; where they share a bank word by word,
0.94 and 0.76 along x (NX = 32 and 16) and 0.94 and 0.72 along y with
NX = 2.
*Fussen-MSM top*, section "Measured read rates", gives the causes.

Coverage
~~~~~~~~

``signoff run signoff/msm_top.toml --only coverage`` reaches 99.75% of lines
(2,007 of 2,012) and 98.8% of branches (753 of 762) over all runs in
``bench-top-3``, with no exclusion (2,005 of 2,010 lines in ``bench-top-2``,
before the pin register). In the tile configuration (``bench-1``)
the runs reach 100% of the tile's 584 lines and 161 branches, by the block
testbench alone as well. The points of the top that no run reached are
these.

.. list-table::
   :header-rows: 1

   * - Place
     - Why no run reaches it
   * - ``top_csr``, ``BUSY_CYCLES`` at 2^32 - 1
     - saturation needs 2^32 busy cycles, 3.8 s of the core clock
   * - ``top_fill``, a data beat of target 3; ``top_grid``, the idle state
       with neither start; default arms of the state and loader cases
     - no input leads there: a header of target 3 starts no data, the
       engine's register clock runs in the idle state only for a start,
       and every state code in use is listed
   * - ``top_grid``, a setup cycle without a setup push, and the read
       counters outside the read state
     - the engine's setups are never refused by a full broadcast queue in
       these runs

Mutation
~~~~~~~~

The tile's run ``signoff run signoff/msm_tile.toml --only mutants`` draws its
mutants over the tile's modules, each one in all twelve copies, and runs the
block testbench and the tile testbench on them. In ``mutants-1`` it catches 28
of 30 mutants over all tile logic (93.3%, bar 85%) and 19 of 20 in control
logic (95%, bar 70%). The block testbench alone catches 26 of 30 and 19 of 20,
which is what binds at a release. Before the changes below the same draw gave
25 of 30 (``signoff-tile-2``). The recorded sign-off run of the final tile
(``signoff-tile-5``) draws the same mutants and gives the same figures.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run saw it
     - Now
   * - ``tile_pair``, ``cutoff[3]`` stuck at 0
     - bit 3 of the quarter case's ``CUTOFF`` is 0, so the pairs at and
       just inside it see no change
     - caught by ``test=quarter``, whose second ``CUTOFF`` sets every bit
       below bit 30 that the first clears
   * - ``tile_ctrl``, the stall term of ``take`` stuck at 1
     - it takes a command again in frozen cycles, which matters only when a
       NEIGHBOR waits in the port register while the pairs of the last one
       are still issuing; the top raises the stall only in grid passes
     - caught by the tile testbench's stall rounds
   * - ``tile_force``, the gate of stage 9 stuck open
     - it overwrites stage 9 with stage 8 in a frozen cycle, so it needs a
       stall with pairs in both stages, which again only a short-range
       pass under stall gives
     - caught by the tile testbench's stall rounds
   * - ``tile_grid``, ``grid_setup`` stuck at 0 in the shift of
       ``win_valid[1]``
     - in a cycle that takes a GRID_SETUP, it shifts ``win_valid[1]``
       instead of clearing it, which differs only when a crossbar word of a
       job with lines still open is taken in that cycle. The tile then
       abandons that job as it is written too, so no input that the tile
       serves can tell them apart.
     - equivalent under the tile's protocol, a survivor
   * - ``tile_port``, the reset term of the broadcast port gate's enable
       stuck off
     - the broadcast port register has no reset, and every unit reads it
       only in a cycle in which the reset valid bit says that a command was
       taken, which also loads it. What changes is only what the home slots,
       the neighbor register and the coefficient table load while the reset
       holds their gates open. The first two are read only after a command
       loads them, and the table is undefined after ``rst_n`` until the host
       loads it.
     - equivalent up to the table's undefined contents, a survivor
   * - ``tile_grid``, ``v1`` stuck at 1 in the enable of the stage 2 gate
     - it loads stage 2 in every unfrozen cycle. In any unfrozen cycle
       ``v2`` takes ``v1``, so after an extra load ``v2`` is low, and stage
       2 is read only while ``v2`` is high (the FIFO write count and the
       hold gate), after a load that both versions make from the same stage
       1. Only clock power changes, and no port shows it.
     - equivalent in function, a survivor

The top's run (``signoff run signoff/msm_top.toml --only mutants``) draws
over every module, one tile copy at a time, and runs the block testbench
alone. In ``top-mutants-1`` it caught 28 of 30 (93.3%, bar 85%) and 17 of 20
in control logic (85%, bar 70%), and the five survivors were all in tile
copies. The tile testbench catches each of them at the tile's ports (run
``tile-survivors-1``, on copies of the tile RTL with each change written in
by hand), but it runs in the tile's sign-off only. Two of them now fail a run of the block
testbench, and on the same draw ``bench-top-2`` catches 29 of 30 (96.7%) and
18 of 20 (90%). ``bench-top-3``, on the RTL with the core reset's pin
register, gives the same figures and the same survivors. One mutant of the
draw moved to the new flop (``pin_rst_n`` stuck at 1), and ``test=mode``
catches it. For the other three we found no input at the block's ports
that shows them. The reasons are below. They are arguments from the RTL, not
proofs, and the three stay listed as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Now
   * - ``tile_grid``, ``g_fifo[1].last`` stuck at 1 (tile 1)
     - every word read from FIFO entry 1 carries ``rs_last``, so the
       sequencer takes the tile's grid job as finished after its first such
       word. A readout queued behind the pass then starts once the engine
       has read every word and the collector is empty, which happens a
       cycle or two before the tile's last word arrives.
     - caught by ``test=grid``: the readout right behind the pass on tile 1
       alone returns the old value of the last word. The window is short,
       so a change in the timing of the tile or the collector can close it.
   * - ``tile_ctrl``, ``!drain_ready`` stuck at 0 in ``empty_pending``
       (tile 3)
     - after its first EMPTY answer the tile sends EMPTY words, each with
       ``rs_last``, whenever it holds a credit and has nothing else to send.
       The collector drops them, but each one closes the tile's drain at the
       sequencer, so a PASS_END can reach the tile while its drain still
       waits for credits, and the drain is cut short.
     - caught by ``test=empty``: with tile 3 alone and the result stream
       held, the records of its second pass are cut short and a record of
       a later pass comes in their place
   * - ``tile_ctrl``, ``drain_ready`` stuck at 0 in the grid pop condition
       (tile 4)
     - a grid word is popped without being sent, in a cycle where a force
       drain holds the output while a grid word waits. Through the top the
       two never meet in one tile. A GRID_SETUP goes out only when the block
       is idle, after every enabled tile has sent the ``rs_last`` that ends
       its drain. A pass after a grid pass starts only when every tile has
       sent its last grid word, which leaves its FIFO empty, and its drain
       begins at a PASS_END later still. ``rst_n`` clears the drain and the
       FIFO together.
     - a survivor, equivalent at the block's ports as far as we can see
   * - ``tile_ctrl``, ``take`` inverted in the shift write enable (tile 2)
       and in the table write enable (tile 8)
     - the write moves from the cycle that takes a CONFIG or TABLE command
       to the cycles in which the port register holds it untaken, and the
       register keeps it until the tile takes another command. The
       sequencer pushes such a command only into an empty queue while the
       tiles are idle, nothing can join it before it leaves, and the next
       command leaves at least two cycles after it. A stall only delays
       both. So the tile always has a cycle in which the mutant writes the
       same value, and no pair reads the register before then. A core reset
       ends with a HOME command in the port register, which it loads
       through the reset from the sequencer's queue.
     - survivors, equivalent at the block's ports as far as we can see

To back the last two rows we ran every test once more with a monitor bound to
the tiles (outside the bench, which sees only ports). In no run did a tile
take a command in the cycle after a TABLE or CONFIG command, of which each
tile takes about 500 over the runs, and in no run did a force drain and a
waiting grid word meet in one tile.

The interface gives no rule for clock-gate activity, and the benches see only
ports, so no run checks a gate enable. A gate mutant is caught only where it
changes what a port shows, as the stage 9 gate does under a stall.

Own checks
----------

The sign-off command does not trace scan chains, simulate in four states,
time the two levels flat or compare power runs, so four short scripts of our
own cover these. The scripts that hold the placed design to the targets for
utilization, SLVT share and gated flops run once more on the final layouts.
The tile's Liberty views give its input pins no slew limit and only scalar
setup and hold constraints, so neither the top's repair, nor the sign-off
command's electrical check, nor the top's timing sees a slow edge at a
tile pin; ``tile-pin-slew`` holds each of them to the 320 ps that the kit's
cells allow.
``make own-checks`` runs them all, and ``make signoff`` runs
them after the sign-off command has run on the tile and the top. Each
prints one line for every miss, ends on PASS or FAIL, and exits non-zero on a
miss. A missing file, a netlist or report that cannot be read, a compile error
and a crash all count as misses.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
     - Fails when
   * - ``scan-tile``, ``scan-top``
     - ``scripts/scan_shift.py``
     - ``final.v`` of the tile, and of the top with the tile's
     - a chain breaks, forks, changes clock or misses a scan flop, or the
       bits shifted out differ from those shifted in
   * - ``reset-check``
     - ``scripts/reset_check.sh`` with ``tb/reset/``
     - the RTL, and the tile's ``synth.v``
     - a control output is unknown after the resets, or a run does not
       compile or finish
   * - ``checks-final``
     - ``scripts/utilization.tcl``, ``scripts/slvt_share.py``,
       ``scripts/gated_flops.tcl``
     - the floorplans (starting utilization), the final netlists (SLVT) and
       the final top with the final tile (gated flops)
     - utilization is off its target by more than a point, SLVT is above
       32% at a level, or fewer than 90% of flops are gated
   * - ``tile-pin-slew``
     - ``scripts/tile_pin_slew.tcl``
     - the top's final netlist and SPEF from its sign-off run, with the
       tile's Liberty view, func mode at SS and FF
     - a tile input pin's slew is over the kit cells' 320 ps, or a file,
       the time unit or the annotation report cannot be read
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - both levels' final netlists and SPEF from their sign-off runs
     - setup or hold slack is negative in a mode at a corner, a driver is
       not annotated (an input port that reaches no pin only listed), a
       register has no clock, or a file is missing
   * - ``power-runs``, ``power-ratios``
     - ``scripts/power_ratios.py``
     - ``report.json`` of six power checks
     - idle power is above 15% or quarter-load power above 40% of full load,
       or a figure is missing

Every input is a make variable (``SCAN_TILE``, ``SCAN_TOP``, ``RESET_TILE``,
``FLAT_TILE``, ``FLAT_TOP``, ``FLAT_TILE_SPEF``, ``FLAT_TOP_SPEF``), so a
check can also run on an earlier netlist,
for example ``make scan-tile SCAN_TILE=build/msm_tile/place.v``. The gate
simulations take their cells from the kit's Liberty, which
``scripts/cell_models.tcl`` turns into Verilog models with Yosys. The clock
gate has no function in Liberty, so it comes from ``tb/tile/icg_model.v``, and
the SRAM from ``tb/top/sram_model.v``.

Scan shift
~~~~~~~~~~

The script reads the netlists and follows each chain from ``scan_in[k]``
through buffers, inverters and scan flops (SI to QN) to ``scan_out[k]``. At
the top it enters a tile at its ``scan_in[j]`` pin and goes on at its
``scan_out[j]``, counting the tile's chain j as traced in the tile's netlist.
This gives each chain's length, whether it inverts (``SDFHx1`` has only QN,
so every flop inverts) and the clock port behind its flops. Every scan flop
must be on exactly one chain, and each chain on one clock port.

It then shifts a random pattern through all chains at once in Verilator, with
``scan_en`` high and both clocks together, for the longest chain plus 256
cycles. From the bits alone it finds the delay and inversion at which the
last 256 bits out equal the bits in, and that must equal the traced length and
inversion. Every bit after the chain's length must be right. The top's tiles
are built once as a hierarchical block of Verilator, since a flat build of
twelve tiles had not finished after half an hour.

Four-state reset
~~~~~~~~~~~~~~~~

Two small benches drive the resets at their minimum lengths from power-up,
when every register is unknown. In ``reset_top_tb`` both resets end together
at an ``axi_clk`` edge, ``rst_n`` after 8 ``clk`` edges and
``s_axi_aresetn`` after 2 ``axi_clk`` edges. The bench then reads ``ID``,
``TILE_EN`` and ``STATUS``, sets ``TILE_EN`` to 0, and applies
``s_axi_aresetn`` alone, ``rst_n`` alone and both together, with reads after
each. ``reset_tile_tb`` holds ``rst_n`` low for 8 ``clk`` edges with
``tile_en`` high and, in a second run, low, sends a PASS_END and resets once
more during a stall. A tile with ``tile_en`` low must stay silent, and an
enabled one must answer with exactly one EMPTY word.

From the cycle after the first release, every falling ``clk`` edge checks
that these outputs are 0 or 1: ``fill_ready``, ``res_valid``, the AXI
``ready`` and ``valid`` outputs and ``rs_valid``. ``res_data``,
``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rdata``, ``rs_last``, ``rs_kind``
and ``rs_data`` are checked in the cycles where their valid is high.
``scan_out`` is checked in the RTL, where it is tied low, and ``east_out``
once ``east_in`` has been known for three cycles.

The script runs six configurations before layout: the tile's RTL and its
synthesized netlist, each with ``tile_en`` high and low, and the top's RTL
with the tiles' RTL and with the tile's netlist in every tile. Two more read
the final netlists of both levels.

The benches' timing does not depend on the core reset's pin register, since
every read comes at least 20 cycles after a release. On the RTL with the pin
register the six configurations and the tile's final netlist pass
(``bench-top-3``). The top's last final netlist (``clean-4``) predates the
pin register, so that configuration was not run.

Flat timing
~~~~~~~~~~~

``sta`` reads the kit's Liberty of one corner, the tile's netlist and the
top's, links ``msm_top`` with every ``msm_tile`` instance as the tile's
netlist, and reads the top's SPEF and the tile's SPEF once for each instance
with ``read_spef -path``. Each mode (``func``, ``shift``) at each corner (SS
with the slow Liberty, FF with the fast) runs in a session of its own, as in
the sign-off command, and the script reports setup and hold WNS and TNS for
each. The SRAM has only its typical view, which both corners read.

The top's SDC counts its port budgets from the mean clock arrival at the
registers (``at_mean_arrival``). At the top's own sign-off each tile is a
Liberty view, so that mean is taken over the top's 14,429 registers on
``clk`` alone. Read flat, the same SDC would also count the tiles' 77,760
registers, which are clocked earlier than the top's, and the mean would move
40.7 ps earlier at FF (544.6 ps against 585.3 ps) and 43.1 ps at SS
(``flat-timing-1``). Every input budget would move with it, and the inputs
would then miss hold by up to 43 ps where the top's sign-off meets it
(``rst_n`` at SS, the pass-through, fill and result-ready inputs at FF).

The script therefore disables timing at the tiles' clock input pins while it
reads the SDC, and enables it again before any slack is taken. The budgets
then count from a top register at the top's own mean, and a path that
crosses a tile's edge is timed on the clock trees and registers of both
levels as they are in the netlists. OpenSTA keeps the clock network that it
traced with the pins disabled, so the script sets the clocks propagated once
more, and a register that is left without a clock (``check_setup
-no_clock``) is a miss. Each session prints both means, as here in
``flat-timing-1``::

    flat_timing: func FF: clk port budgets from the top's mean arrival 585.3 ps (both levels' 544.6 ps)

In that run the slack of every port path came out within 2 ps of the top's
sign-off. Flat timing then shows what the tile's Liberty view leaves out.
The view has one clock-to-output figure for each output (the longest path
at SS, the shortest at TT and FF since ``view-arcs-1``) and setup and hold
tables over the input slew for each input, so it shows neither both sides
of the tile's own clock tree and output paths at one corner nor the slow
edge that a long top wire brings to a tile input. Apart from the top's own misses, the misses of that
run are of these two kinds (result data and scan hand-offs from the tiles
into the top at FF, scan and reset inputs into tiles 3, 6, 8 and 11 at SS),
and its record lists them with their paths.

Every driver that ``report_parasitic_annotation`` lists as unannotated or
partly annotated is a miss, except an input port whose net of the same name
reaches no pin: it has no wire, so there is nothing to annotate, and the
session lists it as unloaded (the four unread byte-address bits of
``s_axi_awaddr`` and ``s_axi_araddr``). A listing whose lines do not add up
to the report's counts is a miss as well.

Power ratios
~~~~~~~~~~~~

The power check of the sign-off command measures one run. The configurations
take the run from ``power_run`` (``workload`` by default), and each run is
measured over the window that the bench prints for it (``workload_start_ns``
to ``workload_end_ns`` and alike). ``make power-runs`` repeats the power check
of both levels with ``-D power_run=idle`` and ``quarterload``, each into its
own folder under ``build/signoff-power/``. The script takes standard-cell
power as ``power_mw`` less ``macro_power_mw`` and ``pad_power_mw``, which
leaves out the SRAMs and, at the top, the tiles. It adds the tiles from the
tile's runs, which follow tile 0. In the quarter-load run tile 0 is one of the
three active tiles, so the block's figure counts three tiles at tile 0's
quarter-load power and nine at its idle power. That is an estimate, since an
idle tile of the quarter-load run is not measured directly.

The runs of the clean rebuild give the figures below. The full-load figures
are the power checks of the recorded sign-off runs ``signoff-tile-10`` and
``signoff-top-4``, and the idle and quarter-load figures those of ``make
power-runs`` in ``checks-own-6``, all on the final layouts of ``clean-4`` at
the typical corner. Each check simulates the final netlist on the named bench
run and writes the activity it counts over the window to
``activity/activity.tcl`` in its folder, which the table names with
``<level>`` for ``msm_tile`` and ``msm_top``. The bench drives ``east_in`` at
random in the workload and holds it still in the idle and quarter-load runs.
The table is generated by ``scripts/power_table.py`` (run ``power-table-1``)
from each folder's ``report.json``, the top's ``power/instances.tsv`` and
the top's activity file.

.. list-table::
   :header-rows: 1

   * - Run
     - Activity
     - Tiles (mW)
     - Top's own cells (mW)
     - Pass-through, in the top (mW)
     - Both levels (mW)
     - Share of full load
     - SRAMs, estimate (mW)
   * - full load (``signoff-tile-10``, ``signoff-top-4``)
     - ``test=workload``, 262.7 to 26,288.6 ns, ``east_in`` at 562 M toggles/s, ``build/signoff/<level>/activity/activity.tcl``
     - 109.46 (12 x 9.122)
     - 21.31
     - 3.35
     - 130.78
     - 100.0%
     - 79.89
   * - idle (``checks-own-6``)
     - ``test=idle``, 269.8 to 7,398.7 ns, ``east_in`` still, ``build/signoff-power/<level>-idle/activity/activity.tcl``
     - 8.61 (12 x 0.718)
     - 10.20
     - 2.16
     - 18.81
     - 14.4%
     - 79.86
   * - quarter load (``checks-own-6``)
     - ``test=quarterload``, 262.7 to 17,006.6 ns, ``east_in`` still, ``build/signoff-power/<level>-quarterload/activity/activity.tcl``
     - 33.97 (3 x 9.169 + 9 x 0.718)
     - 13.67
     - 2.16
     - 47.64
     - 36.4%
     - 79.89

The tiles' column counts twelve tiles at tile 0's figure, and in quarter load
three at tile 0's quarter-load figure and nine at its idle figure, as
``scripts/power_ratios.py`` does. The pass-through column is the part of the
top's own cells in the three stages (``u_pass_*``) and their clock branch
(``pass_clock_*``). What remains while the bus is still is the clock of its
864 flops, which are not gated, and of their branch. The SRAM column is the top's ``macro_power_mw`` less the
twelve tiles, which the top's run counts at their full-load 9.122 mW in all
three runs. Of its 79.89 mW at full load, 37.89 mW is what the SRAM rows of
``instances.tsv`` give from the SRAM's typical Liberty view, and the other
42.00 mW equals twelve times the 3.5 mW that the limits set for each SRAM
(``macro_mw``). The SRAM figures are therefore estimates and hardly move with
the load. Counted with them, idle comes to 46.8% and quarter load to 60.5% of
full load. The targets of the specification count standard cells only.
