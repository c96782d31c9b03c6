grid-rate-1: steady grid read rate on the RTL against the specification's table
===============================================================================

The specification's grid table (*Fussen-MSM specification*, section "Grid
transfers") gives restriction 5.33 reads a cycle and prolongation 2.67. It
counts bank accesses: reads plus write-backs at the eight ports of the
single-ported grid banks, with restriction writing back half a word for each
word read and prolongation two. It is a ceiling from the port count, and the
engine's pacing bucket holds the reads to it. The bench's grid runs print
0.8 to 1.2 input words a cycle, but over whole transfers with their setup,
waits and readouts, so they say little about the steady rate.

What ran
--------

``test=gridrate`` is new in ``tb/msm_tb.sv``. It fills all 2,048 grid words
at random, then for each kind and axis runs two passes on all twelve tiles
that differ only in their number of lines: 16 and 64 lines of 16 words read
for restriction (256 and 1,024 words), and of 8 words for prolongation (128
and 512 words), source at word 0 and destination at word 1,024. Each pass is
timed from the header of its descriptor to the first beat of a readout of
its last two words, which starts only after every write-back, and its whole
result is then read out and compared with the bench's own stencils. The
steady rate is the difference in words over the difference in cycles.

``THREADS=3 tb/top/run.sh gridrate`` on the RTL of ``2d8f0f5`` (Verilator
5.046, 9 min 38 s with both builds, 9.1 s of simulation)::

    grid rate: restriction along x, 256 input words in 387 cycles and 1024 in 1203, 0.941 words a cycle between them
    grid rate: restriction along y, 256 input words in 192 cycles and 1024 in 460, 2.866 words a cycle between them
    grid rate: restriction along z, 256 input words in 192 cycles and 1024 in 460, 2.866 words a cycle between them
    grid rate: prolongation along x, 128 input words in 273 cycles and 512 in 781, 0.756 words a cycle between them
    grid rate: prolongation along y, 128 input words in 199 cycles and 512 in 478, 1.376 words a cycle between them
    grid rate: prolongation along z, 128 input words in 199 cycles and 512 in 478, 1.376 words a cycle between them
    grid rate passes: bit-exact
    BENCH PASS
    gridrate: pass

Each rate is also printed as ``RATE grid_<kind>_<axis>_words_per_cycle``.
The sign-off command turns only lines that begin with ``FIGURE`` into
figures (``signoff help function``), and a new figure would stand in the
record check's item ``listed`` as one that ``runs/signoff.csv`` does not
hold, so the rates are kept out of the record. The test is not in
``design.json`` and does not run in sign-off.

The sign-off command's own design and bench checks on the changed bench
(``signoff run -j 3 signoff/msm_top.toml --only design,bench``) pass, with
every bench figure as in ``runs/signoff.csv``::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 600 s
    figures: bench_pairs_per_cycle=10.956 bench_mean_home_group=44.17 bench_cycles=29276 ...

To see where the cycles go, ``THREADS=3 tb/top/grid_rate.sh`` (9 min 40 s)
builds the same bench with ``tb/top/grid_probe.sv`` bound in, which counts the
engine's read cycles, reads, write-backs and stalls, and for every group that
the engine prepares the reason why its first waiting entry is not taken. The
rates are the same as above. The long passes along y (along z the lines are
identical)::

    probe: read phase 3: 362 cycles, 1024 reads (2.829 a cycle), 496 write-backs (1.370 a cycle)
    probe: read phase 3: stalled 0 cycles, no group 16; reads a cycle 0:55 1:36 2:16 3:0 4:239
    probe: read phase 3: 93 of 362 prepared groups cut short, by line not loaded 31, bank held by write-back 62, bank or slot clash 0, bucket 0, prolongation spacing 0, other 0
    probe: read phase 9: 361 cycles, 512 reads (1.418 a cycle), 960 write-backs (2.659 a cycle)
    probe: read phase 9: stalled 116 cycles, no group 7; reads a cycle 0:50 1:33 2:57 3:27 4:71
    probe: read phase 9: 196 of 361 prepared groups cut short, by line not loaded 3, bank held by write-back 162, bank or slot clash 0, bucket 27, prolongation spacing 4, other 0

and along x::

    probe: read phase 1: 1106 cycles, 1024 reads (0.926 a cycle), 504 write-backs (0.456 a cycle)
    probe: read phase 1: 850 of 1106 prepared groups cut short, by line not loaded 1, bank held by write-back 67, bank or slot clash 782, bucket 0, prolongation spacing 0, other 0
    probe: read phase 7: 679 cycles, 512 reads (0.754 a cycle), 1001 write-backs (1.474 a cycle)
    probe: read phase 7: stalled 45 cycles, no group 8; reads a cycle 0:114 1:512 2:0 3:0 4:0

Figures
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Specification (reads a cycle)
     - Along y and z
     - Along x
     - Bank accesses a cycle, long pass along y
   * - restriction
     - 5.33
     - 2.87
     - 0.94
     - 4.20 (2.83 reads, 1.37 write-backs)
   * - prolongation
     - 2.67
     - 1.38
     - 0.76
     - 4.08 (1.42 reads, 2.66 write-backs)

Cause
-----

The reads are paced by the grid engine (``top_grid``), and in prolongation
by the collector's stall (``top_collect``). Along y and z no group was cut
short by a bank or slot clash, so the crossbar's slots are not the limit,
and the SRAM banks limit the reads only through the write-backs' priority
and, along x, the bank of each word.

* One group a cycle. The engine takes its reads from the one group of four
  ranks that it prepared (``rtl/top_grid.sv`` lines 605 to 619), so no pass
  can read more than four words a cycle. That cap alone puts restriction at
  most at 4 of the 5.33, as *Fussen-MSM top*, section "Reads", already says.
* Reads in rank order. An entry is taken only if every entry before it is
  read or taken with it (lines 696 to 723, ``clear`` at line 717), and an
  entry is not ready while a write-back holds its bank in its bank cycle or
  its rank has no line loaded (``next_ready``, lines 678 and 679). The banks
  of the collector's pulls reach the engine a cycle ahead
  (``rtl/top_collect.sv`` lines 286 to 308), and the line walk reloads one
  rank a cycle at the end of a round (``walk_write``, ``rtl/top_grid.sv``
  lines 495 and 798). A group whose first waiting entry is held reads only
  the entries before it, often none, and the rest of the cycle's reads are
  lost. In the long restriction this cut 93 of 362 groups short, and only
  239 cycles read a full group.
* The collector's stall. A grid tile's count of waiting words plus its pull
  of the last cycle raises the stall at three (``rtl/top_collect.sv`` lines
  208 to 215), and no read is decided under stall (``going``,
  ``rtl/top_grid.sv`` line 605). A tile is pulled at most every other cycle
  (``pullable``, ``rtl/top_collect.sv`` line 246), while in prolongation it
  sends the two words of each input word in consecutive cycles. The stall
  held 116 of the 361 read cycles of the long prolongation, and with two
  write-backs for each read, write-backs held the first waiting bank of 162
  of its groups.
* Bank clash along x. Grid word w is in bank w mod 8, so with lines of 16
  or 8 words the four entries of a group all want the same bank in every
  row, and the clash rule (lines 681 to 688) lets one through a cycle. Lines
  whose length is not a multiple of eight words would clash less.

The pacing bucket (lines 726 to 745) cut 27 prolongation groups short and no
restriction group, so it is not what holds the rate down.

Not covered
-----------

The rates are for all twelve tiles, the two line lengths above and regions
that do not wrap. Other line lengths along x, fewer tiles and back-pressure
on the result stream were not run. The counters see the engine and the
collector only, and the readout that ends each timed span is not part of
the rate. The RTL is frozen and was not changed, so the design stays below
the specification's table.
