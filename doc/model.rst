Fussen-MSM reference model
==========================

The reference model is a bit-exact Python model of ``msm_top`` as *Fussen-MSM
interface* specifies it. It sees the block at its ports: AXI register writes
and reads, fill beats in and result beats out. It has no notion of cycles, so
it runs every descriptor to completion as soon as the atoms that it needs are
in the ring. The testbench compares the RTL against the results that the
model writes into ``tests/cases/``.

What the model covers
---------------------

The model is ``model/msm_model.py``, one class for the block and small
functions for the arithmetic. It covers the fill stream parser (headers, the
atom ring, grid bank writes and descriptors), short-range passes, grid passes,
grid readout, the registers that change results, and the result stream.

A short-range pass spreads its home atoms over the enabled tiles by rank,
forms every pair with the steps of the interface's pair arithmetic table, and
accumulates the force components in ring order with 40-bit saturation. Each
step is checked against its specified width. A grid pass reads the source
region, applies the restriction or prolongation stencil along x, y or z with
zero outside each line, and writes the destination. It also records how the
lines are shared out over the enabled tiles, although that does not change
the result.

The model keeps ``TILE_EN``, ``CUTOFF`` and ``SEG_SHIFT`` as they stand when
a descriptor starts, the table index with its auto-increment, ``STATUS`` with
its sticky and write-one-to-clear bits, and the ``PAIRS`` counter with the
upper half latched on a read of ``PAIRS_LO``. A pass with n = 0 or n above 4E,
a grid pass or readout with a field out of range, and a descriptor of
unknown kind set ``STATUS.ERROR`` and consume nothing.

Cycle timing, stalls, back-pressure and the pass-through bus are not modelled.
``BUSY_CYCLES`` is known only when nothing has run since the last clear, so
the cases read it only then. A stimulus that would hang the block (a full
atom ring that no queued pass will drain) or that the interface leaves open
(a grid region outside its ranges, a pass before the table is loaded after
reset) stops the model with an error instead of guessing.

Running it
----------

The hand-worked checks run with ``python3 model/test_model.py`` and also
under pytest. They cover a pair at a known distance step by step, the cutoff
edges, rounding ties of both signs, saturation and recovery, restriction and
prolongation lines along x, y and z, readout wrap, home spread over a sparse
tile mask, error descriptors of every kind and the table index.

The cases are written by ``python3 model/make_cases.py``, which takes case
names to write only some of them and prints the size of each phase. All
seeds are fixed, so the output is the same on every run. It takes about 30 s.
Every generated file begins with a comment line that names the generator.

Coefficient table
-----------------

The force factor of multilevel summation with the C1 Taylor softening
(``gamma(rho) = 15/8 - 5/4 rho^2 + 3/8 rho^4``, splitting distance a) is

``phi(r) = 1/r^3 - 5/(2 a^3) + 3 r^2 / (2 a^5)`` for r < a, and 0 beyond.

The cutoff a is one cell edge, so the standard cases use ``CUTOFF`` = 2^28 and
``SEG_SHIFT`` = 12. The factor falls to 0 at a, so a pair at that cutoff adds
nothing either way. The ``quarter`` case therefore uses ``CUTOFF`` =
0x0B5AC3E7, about 0.84 a, in segment 11, where a pair one unit inside adds a
force that a pair one unit outside does not. The 16 segments then split r squared from 0 to a^2 into
sixteenths, and t is the offset inside a segment in units of 2^-16 of it. We
fit a quadratic in t to each segment by least squares. The factor is
singular at r = 0, so the first segment holds the value at a/4 for all pairs
closer than that. With 44 atoms to a cell at the atom density of water, a is
about 7.6 angstrom and a/4 about 1.9 angstrom. The entries hold the
factor times -7,168, so the accumulators hold the force on the home atom. The
scale is the largest multiple of 1,024 that keeps every coefficient in its
field, and the limit is c1 of segment 1 (513,289 of 524,287).

Charges are in units of 2^-15 e, so a water oxygen of -0.834 e is -27,329. One
unit of the 40-bit force is then 1/458,752 of e^2/a^2. The field widths, and
not the scales, keep the forces well inside 40 bits: in the workload the
median component is about 2^21 and the largest about 2^24. Only a full-scale
table with full-scale charges reaches 2^30 a pair, and the ``axi`` case uses
that to saturate.

Cases
-----

The case file format and the list of cases are fixed by the testbench. Each
case starts from reset and writes ``CTRL``, ``TILE_EN``, ``CUTOFF``,
``SEG_SHIFT`` and the table itself. ``TILE_EN`` is always written, as 0xFFF
for twelve tiles or 0x043 for tiles 0, 1 and 6, so the cases do not depend on
``NUM_TILES``. Each pass is sent as its descriptor followed by its atoms, so
no descriptor waits behind atoms that it does not read. Cells of more than
4E atoms are split by the host into passes of at most 4E home atoms, each
with the whole neighbor stream. Shorter cases cut the neighbor cells other
than the home cell to their first few atoms.

.. list-table::
   :header-rows: 1

   * - Case
     - Phases
     - Fill beats
     - Expected lines
     - Candidate pairs
     - Neighbor slots
     - Content
   * - ``workload``
     - 1
     - 3,790
     - 265
     - 320,744
     - 29,056
     - six home cells of a 4 x 4 x 4 periodic box
   * - ``cells``
     - 4
     - 1,198
     - 253
     - 65,569
     - 5,957
     - home cells of 44 and 48, then 49, 52 and 60 atoms, in boxes of
       cells of the same size cut to eight atoms
   * - ``grid``
     - 3
     - 637
     - 1,575
     - 0
     - 0
     - restriction along x, y, z from 16 x 16 x 8, prolongation along z, y,
       x from 8 x 8 x 4, then three tiles and wrapping fill and readout
   * - ``mode``
     - 1
     - 63
     - 19
     - 768
     - 64
     - a pass, restriction along x then y on 4 x 4 x 2, readout
   * - ``backpressure``
     - 1
     - 580
     - 529
     - 14,624
     - 1,288
     - two passes, two grid passes, three readouts, one more pass, a cell
       of 52, three grid passes with write-back in one bank, five readouts
   * - ``quarter``
     - 3
     - 689
     - 89
     - 21,824
     - 4,712
     - a readout under tiles 0, 1 and 6, then one cell of 44 on those
       tiles, then on all twelve, with 48 neighbors at the cutoff's edge
   * - ``axi``
     - 4
     - 982
     - 53
     - 21,948
     - 1,829
     - table from index 4 with wrap, clears, errors, saturation, a
       descriptor stream cut across headers
   * - ``empty``
     - 1
     - 213
     - 85
     - 8,112
     - 780
     - a cell of 52 (passes of 48 and 4), prolongation along y, readout
   * - ``quarterload``
     - 1
     - 2,383
     - 47
     - 55,037
     - 18,736
     - one home cell of the workload statistics on tiles 0, 1 and 6
   * - ``small``
     - 1
     - 42
     - 12
     - 768
     - 64
     - twelve home atoms, atoms on a home atom and at the cutoff

Neighbor slots are ``ceil(n/E)`` times the neighbor count, summed over the
passes, which is the least number of cycles that the passes can take. The
``axi`` case loads a table of the largest coefficients with ``CUTOFF`` at
0xFFFFFFFF and ``SEG_SHIFT`` at 16, so every pair is inside. Its pass has
full-scale charges arranged so that five home atoms saturate positive and
five negative in x, before the last three cells pull them back. The same
phase sends a header of target 3, a header of length 0, a descriptor of kind
5, passes of n = 0 and n = 49, a grid pass along axis 3, a restriction along
y of three points and a readout of no words, none of which consumes an atom
or writes a word. Its two readouts are sent as one stream of eight
descriptor words under headers of one, five and two words.

The ``quarter`` case gives each of home atoms 0 to 11, one in each tile in
its last phase, four neighbors outside the home cell: one at r2[35:4] =
``CUTOFF`` - 1, one at ``CUTOFF``, and one on each side within 128, all with
full-scale charges. The generator checks that each of these pairs adds a
nonzero force when it is inside. A tile whose cutoff is one too low drops
the first pair, and one whose cutoff is one too high takes the second, so
any wrong cutoff register or compare in a tile moves that tile's records.

Workload
--------

The workload is a liquid-like system in a periodic box of 4 x 4 x 4 cells of
one cutoff edge. Every cell holds between 40 and 48 atoms, drawn uniformly,
placed at random no closer than a/5 to any other atom, with water-like
charges (-0.834 e and 0.417 e in the ratio 1:2). About 15% of the candidate
pairs fall inside the cutoff.

With E = 12 enabled tiles a pass of n home atoms runs at ``n / ceil(n/E)``
pairs per cycle. Every cell from 37 to 48 atoms has ``p = ceil(n/E)`` = 4,
so the workload runs at n/4, from 10.0 at 40 atoms to 12.0 at 48. Weighted
by time, cells drawn from 40 to 48 give 11.0 pairs per cycle, so the block
must keep pairs flowing in 10/11.0 = 91% of the cycles to show 10.

The generated workload has six passes with home groups of 42, 45, 42, 48,
42 and 46 atoms (mean 44.2), each over about 1,210 neighbor atoms. Its ideal
rate, pairs over neighbor slots, is 11.04 pairs per cycle, so the measured
``FIGURE pairs_per_cycle`` reaches 10 if the block is busy in at least 90.6%
of the cycles. The ``quarterload`` case keeps the same statistics on three
tiles, with one home cell of 47 atoms in passes of 12, 12, 12 and 11, which
runs at an ideal 2.94 pairs per cycle.

Rules taken where the interface leaves a choice
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Question
     - Rule in the model and the cases
   * - Descriptor words split over two headers
     - Descriptor words form one stream, four words to a descriptor. The
       cases always send whole descriptors.
   * - The lower half sent with an upper ``TABLE_DATA`` write
     - The lower half last written to the same entry. The cases always
       write a lower half just before its upper half.
   * - Table contents after ``rst_n``
     - Unknown. Every case loads the table before its first pass.
   * - Read-back of a register with unused bits
     - Unused bits read as 0. The cases write only defined bits.
   * - ``STATUS.DONE`` in a phase without descriptors
     - BUSY never rises, so DONE keeps its value. The ``axi`` case uses this
       to check that DONE was cleared.
   * - Grid regions that run past word 2,047
     - Not used by the cases. The model refuses them.
   * - A grid pass with a field out of range or no enabled tile, and a
       readout count of 0 or above 2,048
     - ``STATUS.ERROR`` is set and the descriptor is skipped, as for a
       short-range pass with n out of range.
   * - Order of results across descriptors
     - A barrier line stands between force records and readout beats
       wherever one follows the other. Force records of consecutive passes
       need none, since each tile's records are compared in order.
