grid-rate-2: steady grid read rate on the current RTL, with the shapes named
============================================================================

``grid-rate-1`` measured the read rate along x, y and z on shapes whose lines
either lie in different banks (along y and z) or share one bank word by word
(along x). A line along y or z can share a bank too: with NX = 2 a row is one
word, so the lines along y of one z plane after another lie NY words apart,
and with NY a multiple of eight, word k of every line of a group is in one
bank. The test now also times that shape, and runs on the RTL of ``5fe3cea``
with the four mends in the top.

What ran
--------

``test=gridrate`` in ``tb/msm_tb.sv`` of ``8aceefd``, on all twelve tiles,
two passes of each kind and shape that differ only in their number of lines
(16 and 64), source at word 0 and destination at word 1,024, each result
read out and compared with the bench's stencils. The new shape is along y
with NX = 2: 2 x 16 x 16 and 2 x 16 x 64 for restriction, 2 x 8 x 16 and
2 x 8 x 64 for prolongation, with the same numbers of words as the others.
``SIM_OUT=... THREADS=3 tb/top/run.sh gridrate`` (Verilator 5.046, 41 min 16
s with both builds beside a 12-thread detailed route; one 122 MB file of the
generated C++ took most of it)::

    grid rate: restriction along x, 256 input words in 387 cycles and 1024 in 1203, 0.941 words a cycle between them
    grid rate: restriction along y, 256 input words in 192 cycles and 1024 in 460, 2.866 words a cycle between them
    grid rate: restriction along z, 256 input words in 192 cycles and 1024 in 460, 2.866 words a cycle between them
    grid rate: restriction along y at NX 2, 256 input words in 388 cycles and 1024 in 1204, 0.941 words a cycle between them
    grid rate: prolongation along x, 128 input words in 273 cycles and 512 in 781, 0.756 words a cycle between them
    grid rate: prolongation along y, 128 input words in 199 cycles and 512 in 478, 1.376 words a cycle between them
    grid rate: prolongation along z, 128 input words in 199 cycles and 512 in 478, 1.376 words a cycle between them
    grid rate: prolongation along y at NX 2, 128 input words in 281 cycles and 512 in 813, 0.722 words a cycle between them
    grid rate passes: bit-exact
    BENCH PASS
    gridrate: pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - A group's lines in different banks (along y, z; NX = 32)
     - Sharing a bank, along x (NX = 32, 16)
     - Sharing a bank, along y (NX = 2)
     - Specification
   * - restriction
     - 2.87
     - 0.94
     - 0.94
     - 5.33
   * - prolongation
     - 1.38
     - 0.76
     - 0.72
     - 2.67

The figures of the first six shapes are those of ``grid-rate-1`` to the
cycle, so the mends of the top did not change the grid engine's pace. Along
y with NX = 2 the rate falls to the one along x, which confirms that the
bank of each word, not the axis, sets it (the clash rule of
``rtl/top_grid.sv`` lets one entry of a group through a cycle).

Not covered
-----------

The test ran on twelve tiles only. The read-phase counters of
``tb/top/grid_rate.sh`` were not run on the new shape. The RTL is frozen and
not changed for the rate, which stays open in ``signoff/pending``.
