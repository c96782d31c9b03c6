Pair tile
=========

The pair tile ``msm_tile`` holds up to four home atoms in each of two buffers
and one pair pipeline. Every NEIGHBOR command on the broadcast meets the loaded
home slots of its buffer, one slot a cycle, and each pair runs down a pipeline
of 14 stages to a saturating accumulator of its slot. A PASS_END waits until the
buffer's last pair has been accumulated and then drains the forces in the
background while the other buffer takes the next pass. In grid mode the same
tile applies the restriction or prolongation stencil to the crossbar words of
its lines. The ports, formats and arithmetic are those of the interface
specification (sections "Pair tile ports" and "Pair arithmetic"). This page
describes how the tile is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``tile_port``
     - port registers of every input and output, the registered stall ``st``,
       the registered reset and the result credit counter
   * - ``tile_ctrl``
     - command decode, loaded-slot bits, pair issue, pass-end wait, drain
       sequencing and the choice of the result word
   * - ``tile_home``
     - home atoms (2 x 4 x 64 bits), the neighbor atom and the register that
       holds the home atom of the next pair
   * - ``tile_pair``
     - deltas, squares, r squared, cutoff compare and segment split, and the
       ``CUTOFF`` and ``SEG_SHIFT`` copies
   * - ``tile_poly``
     - coefficient table (16 x 64 bits, no reset) and the Horner quadratic
   * - ``tile_force``
     - charge product, scale, the three force products and their rounding
   * - ``tile_accum``
     - accumulators (2 x 4 x 3 x 40 bits) with their fresh bits
   * - ``tile_grid``
     - lane windows, two stencil units and the output FIFO
   * - ``tile_csmul``, ``tile_csa``, ``tile_add``
     - carry-save multiplier, carry-save row reduction and Kogge-Stone adder
   * - ``msm_icg``
     - wrapper of the kit's clock gate ``ICGx1_ASAP7_75t_R``

Pair pipeline
-------------

A command is taken into the port register, and a NEIGHBOR is decoded in the
next cycle into the neighbor register and a mask of the loaded slots of its
buffer. The issue logic then picks one slot a cycle, lowest first, and a cycle
ahead of each pair it copies that slot's home atom into a register. From there
every stage works on registers only.

Each multiplier recodes its second operand in radix-4 Booth digits and reduces
the partial products to carry-save form in one stage (``tile_csmul``), and the
next stage adds the two vectors together with
whatever else that step of the arithmetic adds, such as ``c1 2^16`` in the
Horner sum. Because a coefficient added at ``2^16`` has no bits below the
shift, the floor shift of the sum stays exact. The force rounding works on the
carry-save pair of ``f dk`` directly. The low byte of the pair gives the carry
into bit 8, which is the carry-in of the add that forms ``floor(p / 256)``, and
the decision to round up, which travels as one bit and becomes the carry-in of
the accumulator's add. Since ``|p| < 2^41``, ``floor(p / 256)`` cannot leave
its 35 bits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
     - Registers
     - Gate enable
   * - port
     - ``tile_port``
     - port capture
     - ``bc_*_q``, ``xb_*_q``
     - port valid and ``st`` low
   * - issue
     - ``tile_ctrl``, ``tile_home``
     - decode, neighbor load, home atom of the next pair
     - neighbor atom, slot mask, ``home_atom``
     - NEIGHBOR taken, next pair chosen
   * - 1
     - ``tile_pair``
     - ``dk = ok 2^16 + km - kh`` on the three axes
     - ``dk1``, ``qh1``, ``qm1``, buffer, slot
     - pair issued
   * - 2
     - ``tile_pair``
     - three squares, 18 x 18, carry-save
     - ``square_rows2`` (six vectors)
     - stage valid
   * - 3
     - ``tile_pair``
     - six vectors reduced to two
     - ``r2_sum3``, ``r2_carry3``
     - stage valid
   * - 4
     - ``tile_pair``
     - ``r2``, cutoff compare, ``w = r2 >> SEG_SHIFT``
     - ``seg4``, ``t4``, ``live4``
     - stage valid
   * - 5
     - ``tile_poly``, ``tile_force``
     - table read, ``qh qm`` carry-save
     - ``c0_5``, ``c1_5``, ``c2_5``, ``qq_sum5``, ``qq_carry5``
     - live (valid and inside)
   * - 6
     - ``tile_poly``, ``tile_force``
     - ``c2 t`` carry-save, ``qs``
     - ``c2t_sum6``, ``c2t_carry6``, ``qs6``
     - live
   * - 7
     - ``tile_poly``
     - ``b1 = (c2 t + c1 2^16) >>> 16``
     - ``b1_7``
     - live
   * - 8
     - ``tile_poly``
     - ``b1 t`` carry-save
     - ``b1t_sum8``, ``b1t_carry8``
     - live
   * - 9
     - ``tile_poly``
     - ``g = (b1 t + c0 2^16) >>> 16``
     - ``g9``
     - live
   * - 10
     - ``tile_force``
     - ``g qs``, 25 x 24, carry-save
     - ``gq_sum10``, ``gq_carry10``
     - live
   * - 11
     - ``tile_force``
     - ``f = (g qs) >>> 24``
     - ``f11``
     - live
   * - 12
     - ``tile_force``
     - ``f dk``, three 25 x 18, carry-save
     - ``fd_sum12``, ``fd_carry12``, ``hot12``
     - live
   * - 13
     - ``tile_force``, ``tile_accum``
     - ``floor(p / 256)`` and the round-up bit, early read of the slot's
       accumulator
     - ``e13``, ``round13``, ``hit13``, ``acc_early``
     - live
   * - 14
     - ``tile_accum``
     - ``F = sat40(F + e)``, the round-up bit as carry-in
     - the slot's accumulator
     - live and slot

Counting the port and issue registers, a pair's forces reach the accumulator
16 register stages after its NEIGHBOR arrives at the tile's pins. The deltas,
the charges and the slot travel beside the stages that need them, and from
stage 5 on they move only for pairs inside the cutoff.

The accumulator of a pair is read one cycle early, in stage 13. When the pair
in stage 14 writes the same slot in that cycle (this happens at ``p = 1``), its
new sum is taken into the early-read register instead. Stage 14 therefore holds
only a 41-bit add and the saturation, which is taken from the two top bits of
the sum.

Every accumulator slot has a fresh bit, set at reset and when the slot's second
force word leaves the tile, and cleared by the slot's first inside pair. A fresh
slot reads as zero, so a slot restarts from 0 in the next pass that uses it and
a slot with no inside pair drains zeros.

Pass end and results
--------------------

A PASS_END of a buffer with loaded slots copies the loaded mask into the drain
sequencer, clears the buffer's loaded bits and starts a wait of 13 unfrozen
cycles. A pair of the buffer's last NEIGHBOR leaves the issue in the cycle
after the PASS_END at the latest and reaches its accumulator 13 cycles later.
The later slots of that NEIGHBOR leave the issue one cycle apart while the
drain reads the slots two cycles apart, so the drain never reads an
accumulator that is still changing. The tile testbench sends a PASS_END in the
cycle after a NEIGHBOR at ``p = 4`` and fails with a wait of 12. The drain then sends
two FORCE words for each loaded slot in slot order, with ``rs_last`` on the
last. A PASS_END of a buffer with no loaded slot, and a GRID_SETUP with no
lines, answer with one EMPTY word with ``rs_last``.

Drain words, grid words and EMPTY answers share the output register, in that
order of priority. They never meet in practice, since the sequencer waits for
``rs_last`` before it changes mode. A word leaves only in a cycle with ``st``
low and a credit in hand, and the output register shows ``rs_valid`` only while
``st`` is low, so a word held through a frozen cycle is presented once.

Grid mode
---------

GRID_SETUP loads the operation, the lane mode, the words per line ``L`` and the
number of lines. Each crossbar word is one step. The low and the high point of
the word shift into two lane windows of six points each. Along y and z the two
lanes are the two lanes of the specification. Along x the low lane holds the
even points and the high lane the odd points of the one line, so the same
windows and the same fixed positions serve every case.

.. list-table::
   :header-rows: 1

   * - Pass
     - Output at step j
     - Words out
   * - restriction along x
     - ``c[j-1]`` for j = 1 to L, paired into words
     - L/2
   * - prolongation along x
     - ``(f[2i], f[2i+1])`` for i = 2j-2 and 2j-1, j = 1 to L
     - 2L
   * - restriction along y or z
     - ``c[(j-3)/2]`` of both lanes for odd j = 3 to L+1
     - L/2
   * - prolongation along y or z
     - the pass-through word and the interpolated word of ``i = j-2``, j = 2 to L+1
     - 2L

Steps L and L+1 lie beyond the line's last word. We run them as the first steps
of the next line, or on a zero word in a cycle with no input while no line is
half received. Every window entry carries a three-bit tag of its line and a
valid bit, and an operand whose tag differs from the evaluated line reads as
zero. This gives the zeros beyond both ends of a line and lets a finishing step
share a cycle with the next line's word, so a tile takes one word a cycle with
no gap between lines. The first steps of a line never produce output, which
leaves the two stencil units free for the finishing steps of the line before.

The stencil runs in two stages. The first registers the masked operands, and
the second reduces ``16 m + 8 a + a + 8 b + b - c - d`` to carry-save form in
one tree. The pair is then added into the exact 38-bit sum, shifted and
saturated on its way into a four-word FIFO, which takes two words a cycle at
most and sends them with credits. The last word of the last line carries ``rs_last``.

Clock gating
------------

Every register group has its own ``msm_icg``, 73 in all. Each enable is a small
function of registered signals and the registered stall, and every enable is
forced on while the registered reset is low, so the synchronous resets reach
gated flops. ``scan_en`` drives every gate's test enable.

.. list-table::
   :header-rows: 1

   * - Group
     - Enable
   * - broadcast port register
     - ``bc_valid`` with ``st`` low, and ``tile_en`` or a TABLE or CONFIG
       command
   * - crossbar port register
     - ``xb_valid`` with ``st`` low
   * - result register
     - a word sent, or one still shown
   * - sequencing state (root gate)
     - a command in the port register, pairs left to issue, a drain or an
       EMPTY answer pending
   * - home slots, table entries, cutoff, shift, neighbor atom
     - the write of that register
   * - valid and inside bits of each unit
     - any valid bit of the unit or its input
   * - each pipeline stage
     - the valid bit of the stage before, and from stage 5 its inside bit
   * - accumulator slots
     - an inside pair of that slot in the accumulate stage
   * - grid windows, stages, hold register and FIFO entries
     - a step, the stage valid bit, a hold, a FIFO write

A pair beyond the cutoff switches nothing from stage 5 on, and an idle or
disabled tile clocks only ten flops: the registered reset, stall and
``tile_en``, the two port valid bits, the credit input and the four-bit credit
counter. These stay on the free clock because a returned credit must never be
lost. TABLE and CONFIG commands open their gates whatever ``tile_en`` says.

Measured size and timing
------------------------

The figures below come from the project's synthesis script on the three Vt
flavors at the slow corner and from its timing script on the synthesized
netlist, with ideal clocks, no wires, 889 ps and 27 ps of setup uncertainty.
The only change to the script is the ABC delay target.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``abc -D 740``
     - ``abc -D 889``
   * - cells
     - 35,677
     - 35,677
   * - flops
     - 6,480
     - 6,480
   * - flops behind a clock gate
     - 6,470 (99.8%), 73 gates
     - 6,470 (99.8%), 73 gates
   * - SLVT share
     - 6.5%
     - 5.7%
   * - worst slack
     - -3.8 ps (Horner ``b1`` sum, arrival 838 ps)
     - -77 ps (grid add into the FIFO)

The planned size is 26,000 cells and the limit 52,000. Flops take about a
third of the area (the table, the accumulators and the home atoms alone hold
2,500), and the multipliers hold some 2,000 partial-product bits after Booth
recoding. By unit, ``tile_force`` has 10,100 cells, ``tile_grid`` 6,800,
``tile_poly`` 6,300, ``tile_pair`` 5,800, ``tile_accum`` 4,100,
``tile_home`` 1,700, and ``tile_ctrl`` and ``tile_port`` 500 each.

ABC maps each cone to the delay it is given, and with a target of the full
period it trades the slack of the wide adders for area, since it does not see
the flop's clock-to-output and setup times or the uncertainty. A target of
about 740 ps leaves room for them. The remaining few picoseconds on one path,
and the long buffer chains that ABC builds on nets of high fanout such as the
slot selects, are work for the repair steps after placement.

Rules the tile relies on
------------------------

These follow from the interface specification or from the top's sequencer, and
the tile does not check them.

- A HOME for a buffer comes at least ``p`` cycles after that buffer's last
  NEIGHBOR, because the issue reads the home slots for ``p`` cycles. The
  sequencer gives this, since a PASS_END waits ``p`` cycles after the last
  NEIGHBOR and the HOMEs of that buffer follow the PASS_END.
- In prolongation each input word makes two result words, and the output FIFO
  holds four. The crossbar must feed a tile at most half a word a cycle in
  prolongation, and credits must come back within eight cycles, or the FIFO
  overflows.
- ``tile_en`` is static while a descriptor runs. It decides which commands the
  port register takes, and work already inside the tile completes whatever it
  becomes.

Tile testbench
--------------

``tb/tile/tile_tb.sv`` drives the tile at its own ports, and the tile's
sign-off runs it beside the block testbench (``[[extra_bench]]`` in
``signoff/msm_tile.toml``). ``tb/tile/run.sh`` builds and runs it alone.
``tb/tile/make_vectors.py`` writes the commands and the expected result words
from the reference model into ``tests/cases/tile/``. The bench acts as the
column stage: it presents each command in one cycle with ``st`` low, drives
random commands and crossbar words into frozen cycles (which the tile must
ignore) and returns credits after a random delay. One run plays the vectors
three times, each after a reset: with no stall, with 30% and with 60% of the
cycles frozen (the last with slower credits). It checks that no word is sent
without a credit and that ``rs_valid`` stays low while frozen. Every word must
equal the next expected word of its kind, ``rs_last`` included, since the
drain, the grid FIFO and an EMPTY answer may take turns at the output.

The vectors cover passes of four, two and one slots at ``p`` of 4, 2 and 1 with
the next pass's home atoms loaded in the free slots, a pass of close pairs that
uses 14 of the 16 segments, back-to-back pairs on one accumulator, positive and
negative saturation, a pass end with no loaded slot, grid lines of every kind
(restriction and prolongation along x and along y or z, lines of one and two
words, back-to-back lines and ``sat32``), a GRID_SETUP with no lines, and a
return to short range after grid mode. Table and CONFIG commands come in
consecutive cycles and are followed at once by HOME commands.

Some sequences are legal at the tile's ports but never come from the top's
sequencer, which raises the stall only in grid passes and changes mode only
after ``rs_last``. The random stalls freeze the tile during short-range passes,
with a NEIGHBOR waiting in the port register or pairs in adjacent stages. A
GRID_SETUP follows a PASS_END within a few cycles, so that grid words wait in
the FIFO while the drain holds the output, and a GRID_SETUP with no lines waits
behind a drain. Jobs of one line each put a tile's first line under the same
line number as the last line before it, which must not reach the new stencil.
Last, with no credit returned, a drain of four slots must send exactly its
eight words and hold the EMPTY answer behind them until a credit comes back,
which shows the 8 credits at the ports after the whole run.

The tile testbench does not cover reset in mid-traffic, ``tile_en`` low, the
scan enable, a CONFIG write with a register number of 2 or 3, or command 7.
Those are left to the block testbench.
