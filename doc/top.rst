Fussen-MSM top
==============

``msm_top`` holds the pair tiles, one column stage for each pair of tiles
along the spine, and the hub: the four atom banks and eight grid banks, the
fill parser, the sequencer, the grid engine and crossbar, the result
collector and the register block. This page explains how the top works and
derives the sizes that the specification leaves to it: the stall thresholds,
the grid read pacing, the crossbar and skid depths and the reset
distribution. Everything seen at the ports is in *Fussen-MSM interface*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``top_fill``
     - fill stream: a two-beat input queue, the header parser, ring and grid
       writes, descriptor assembly and the eight-entry descriptor queue
   * - ``top_seq``
     - descriptor control, short-range passes (home loads, neighbor stream,
       pass ends), the four-entry broadcast command queue, the broadcast and
       stall registers, drain tracking, tile ranks and BUSY
   * - ``top_grid``
     - grid pass setup (sizes, line walk, GRID_SETUP commands), grid reads
       in rounds of prepared groups with pacing, readout reads
   * - ``top_bank``
     - the bank interface registers of all twelve banks and their priorities
   * - ``top_xbar``
     - the crossbar: up to eight bank words a cycle onto two tagged
       half-buses of four slots, slot j carrying bank j or j + 4
   * - ``top_collect``
     - result pulls from the column queues, force record assembly, grid
       write-back addresses, readout beats and the result output queue
   * - ``top_csr``
     - the AXI4-Lite slave on ``axi_clk``, the register map, the counters
   * - ``top_bcast``
     - hub end of the broadcast, stall and reset distribution
   * - ``top_col``
     - one per column: broadcast, stall, enable and reset repeaters, the
       crossbar pick register (the skid buffer) and the result queue of each
       tile with one-hot pointers, and the column's link register toward the
       collector
   * - ``top_pass``
     - one stage of the pass-through bus, three instances
   * - ``msm_sram``
     - wrapper of ``fakeram_256x64``

Every bank access is decided in the hub one cycle before its bank cycle and
registered in ``top_bank``, so the SRAM pins come from flops. Every signal
between the hub and a column goes from a hub register to a column register.

.. list-table:: Latencies from a decision in cycle d
   :header-rows: 1

   * - Path
     - Stages
     - Seen at the tile
   * - broadcast command
     - command queue issue, broadcast register, column register
     - tile input register loaded at the end of d + 2
   * - stall request
     - stall register, column register
     - tile ``st`` in cycle d + 3
   * - ring read
     - read register, bank register, SRAM read, command queue entry
     - issuable from the command queue in d + 4
   * - grid read
     - bank register, SRAM read and crossbar, column pick register
     - shown to the tile in d + 3
   * - write-back pull
     - pull register, column pull register, column link register
     - bank write in cycle d + 3
   * - readout read
     - bank register, SRAM read and crossbar
     - result output queue at the end of d + 2

Short-range passes
------------------

The sequencer takes the queue head when ``CTRL.RUN`` is set. It decodes the
head into registers, so a descriptor starts one cycle after it reaches the
head of the queue. On a new
descriptor it compares ``TILE_EN`` with the mask in use, in a register, so a
write of ``TILE_EN`` is seen one cycle after it takes effect in the register
block. A change waits
until the block is idle, then the sequencer loads the new mask and rebuilds
its rank table (tile number of each rank) in one cycle for each tile. A
descriptor that meets a change with the block idle therefore starts exactly
NUM_TILES + 3 cycles later than under the mask in use, since finding the
change, loading the mask and decoding the head again take one cycle each. A
pass with n = 0 or n above 4E, or a descriptor of unknown kind, sets
``STATUS.ERROR`` and leaves the queue.

A pass runs in two halves that overlap with the neighbors:

* The home loader reads the pass's n home atoms from the ring and queues
  HOME commands, home atom i to the tile of rank i mod E in slot i div E,
  with the pass's buffer bit.
* The streamer reads the neighbor atoms cell by cell, queues one NEIGHBOR
  command for each with the cell number and the buffer bit, and then a
  PASS_END. It also counts n candidate pairs for every neighbor.

While a pass streams, the home loader goes on to the next descriptor if it
is a valid pass with the same tile mask. Its home atoms follow the current
pass's neighbors in the ring, so the loader starts at the current pass's
neighbor start plus the neighbor count (the sum of its 27 cell counts). The
release pointer is the streamer's pointer while a pass streams and the
loader's pointer otherwise, so fill never overwrites a word that either has
still to read.

Every broadcast command goes through a four-entry queue. Each kind of command
(configuration, neighbor, pass end, home load, GRID_SETUP) asks for a slot
from registers alone, and only the final push sees whether the queue has room
after this cycle's issue. Ring reads allocate
their entry when they are decided and fill its data three cycles later. A
ring read is registered once in the sequencer before it reaches the bank
register, so fill sees it a cycle ahead and keeps off that bank. The
queue head issues into the broadcast register in a cycle whose stall
register is low, with two extra conditions:

* A NEIGHBOR issues only after p cycles without stall since the last
  NEIGHBOR, and a PASS_END likewise.
* A PASS_END also waits until every enabled tile has sent ``rs_last`` for
  the previous pass end or GRID_SETUP. Nothing behind it issues meanwhile,
  and the stall is not raised for it.

The streamer counts its queued NEIGHBOR commands in a register, which sees
an issue one cycle late. A neighbor read decided in cycle d issues at the
earliest in d + 4, so a slot that it frees is taken by a read that issues
five cycles after it. The streamer therefore keeps at most three NEIGHBOR
commands queued at p = 2 and two at p = 3 and 4, enough for one every p
cycles, and HOME commands for the next pass fill the free slots. At p = 1
only the queue's room limits the neighbors, and home loads take slots only
where the ring runs dry or after the last neighbor. The cycle that moves the
streamer on to the next cell also reads that cell's first atom, so cells
follow each other without a gap. For example, passes of n = 12 on 12 tiles
with 810 neighbors each were measured at 823 cycles a pass in simulation
(11.81 pairs a cycle), against the 822 slots of the specification's rate
(810 neighbors and the 12 home loads of the next pass). The extra cycle is
the PASS_END.

Table and configuration writes are broadcast between descriptors while no
pass runs and every drain is closed, as TABLE and CONFIG commands, and they
do not count toward BUSY.

The idle conditions that gate descriptor starts and configuration pushes
are registered. Only the sequencer's own starts, loader claims and queue
pushes can make the block busy, and any of them in a cycle holds the idle
registers low in the next, so a registered idle is never early. The
collector's drained and idle flags are registered the same way, with a word
reported in the cycle holding them low. BUSY is a register too, so it rises
and falls one cycle after the block's state.

Stall and flow control
----------------------

The stall protects one thing: a tile in grid mode must never run out of
result credits, because its crossbar input cannot be held. Short-range
drains wait for credits inside the tile and need no stall.

Each tile's result words wait in its column queue of eight words, and the
column returns one credit when a word leaves. The collector keeps a count of
the words waiting in each queue from the column's arrival reports, and it
pulls words over one link for each column. The column queues are therefore
the write-back queue. There is no second queue in the hub, because a grid
word is pulled only once a bank slot is reserved for it.

The threshold follows from the latencies. A tile sends a word in cycle c,
and the count includes it from cycle c + 3. A stall requested in cycle x
freezes the tile from x + 3. A pull decided in cycle d returns its credit
from the column in d + 3, and the tile can use it from d + 5. If the stall stays low in cycle x, the tile may still send
in x + 3 and must hold a credit then. At one word a cycle the words not yet
credited back by then are:

.. list-table::
   :header-rows: 1

   * - Words
     - Count
   * - counted and waiting in cycle x
     - the count
   * - sent but not yet counted (x - 2, x - 1)
     - 2, the report depth
   * - sent before the freeze (x, x + 1, x + 2)
     - 3, the stall latency
   * - pulled in x - 1, credit still on its way
     - 0 or 1

With eight credits the send in x + 3 needs count + 5 + pulled ≤ 7. The
collector therefore requests the stall when a grid tile's count plus its
pull of the last cycle reaches 3, that is when fewer than six of its eight
words are free. The condition clears while the tiles are frozen, because
pulls go on and no tile sends.

The result output queue (the port register and one more beat) needs no
stall. Force records and readout beats take a reservation when they are
pulled or read, and are pulled or read only while a place is free, so
``res_ready`` held low stops the pulls, the drains wait for credits and the
sequencer holds back the next pass end.

Before a grid pass or a readout, and before a short-range pass that follows
either, the sequencer waits for every drain to close and for the collector to
have no word waiting or in flight.

Grid passes
-----------

Setup
~~~~~

The grid engine first works out the pass's sizes with a serial multiplier
(three products in 30 cycles, each adding the eight-bit multiplicand into
the upper half of a product that shifts right) and a serial divider (16
cycles):

.. list-table::
   :header-rows: 1

   * - Value
     - Along x
     - Along y
     - Along z
   * - words a line L
     - NX/2
     - NY
     - NZ
   * - lines T
     - NY NZ
     - (NX/2) NZ
     - (NX/2) NY
   * - word stride in a line
     - 1
     - NX/2
     - (NX/2) NY

Rank r gets floor(T/E) lines, one more when r < T mod E, so the pass reads
floor(T/E) rounds of E lines and then one round of T mod E lines. The source
walk keeps the first word of its line and the step to the next line, which
is NX/2 along x and 1 along z. Along y, a is x div 2, and the step is 1 until
a reaches NX/2 - 1, then a plane less NX/2 - 1 (formed during the division),
so every step is one addition of registers. The engine walks lines 0 to E once to find the step of E lines in the
destination region. It then walks lines 0 to E - 1 again, writing the base
table of the first round, handing each tile's first destination line and
the one E lines further to the collector, and sending one GRID_SETUP to each
enabled tile.

Reads
~~~~~

Lines are read in rounds: round R gives line RE + r to rank r. Within a
round the engine reads word k of every rank before word k + 1, so every tile
gets its words in line order and at most one a cycle. Each rank has an
address register that holds its next word and steps by the stride on every
read. After a rank's last word of a line the line walk loads the first word
of its next line.

The ranks of a round form groups of four, ranks 4g to 4g + 3, and a row of
the round (word k of every rank) is read group by group. Each cycle the
engine reads from one group only. The group for the next cycle is prepared
in registers the cycle before: its four addresses, slots and tile numbers,
and which of its entries are read when no stall holds them. An entry is
read when

* its rank exists in the round and has a line loaded,
* it is not read yet in this row,
* no write-back holds its bank in its bank cycle (the collector passes the
  banks of its pulls a cycle ahead of the bank registers),
* it clashes in bank or slot with no entry before it that is not read yet
  (slot j of its tile's half-bus carries bank j or j + 4),
* in prolongation, its tile was not read in the last cycle without stall,
* the bucket allows it, and every entry before it is read or read with it.

The group stays until all its entries are read, and then the next group of
the row follows, or group 0 of the next row or round. The decision cycle
only checks the stall, so a read is decided in a few gates from registers
and reaches the bank register in time.

A round of four ranks or fewer is a single group, read again in the next row
by the same ranks, whose address registers step only at the end of the cycle
that reads them. The engine waits one cycle between its rows in that case,
so each tile gets at most one word in two cycles. With twelve tiles a row is
three groups and never waits.

The bucket counts sixths of a read: restriction adds 32 a cycle (5.33
reads), prolongation 16 (2.67 reads), a read costs 6 and the bucket holds at
most 36. Its next value for each read count is formed ahead of the count.
Four reads a cycle cap restriction below the 5.33 that the banks would allow;
we chose the smaller group to meet the clock and the cell budget, and the
grid runs are held lower still by the write-back pulls. The prolongation
rule keeps each tile at half a word a cycle. No read is decided while the
stall register is high.

Compared with a scheme that lets the reads of one cycle run on into the next
group, a group that is only partly read leaves the rest of the cycle's reads
unused. On the bench's grid case the transfers take 1 to 22% more cycles
than with that scheme (the 384-word transfer of its third phase 605 instead
of 494). The specification bounds the reads by the bank ports and sets no
lower rate, and the stated read rates remain the pacing limits.

Measured read rates
~~~~~~~~~~~~~~~~~~~

The bench's ``test=gridrate``, which is not one of the sign-off runs, times
two passes of each kind and shape on all twelve tiles. The two differ only in
their number of lines (16 and 64 lines of 16 words read for restriction, of 8
words for prolongation), and each is timed from its descriptor to the first
beat of a readout that starts only after the last write-back. The difference
in input words over the difference in cycles is the steady rate, with setup,
drain and readout left out. The rate depends on where the lines of a group
lie. When they are neighbouring words, as along y or z with NX = 32, word k of
each line is in a different bank. When they lie a multiple of eight words
apart, as along x or along y with NX = 2, word k of every line of the group
is in one bank. In ``grid-rate-2`` on the RTL of ``5fe3cea`` (``grid-rate-1``
on that of ``2d8f0f5`` ran every shape but the two with NX = 2, with the same
figures):

.. list-table::
   :header-rows: 1

   * - Pass
     - Shape (NX x NY x NZ, short and long pass)
     - A group's lines
     - Words a cycle
     - Specification
   * - restriction along y
     - 32 x 16 x 1 and 32 x 16 x 4
     - in different banks
     - 2.87
     - 5.33
   * - restriction along z
     - 32 x 1 x 16 and 32 x 4 x 16
     - in different banks
     - 2.87
     - 5.33
   * - restriction along x
     - 32 x 16 x 1 and 32 x 16 x 4
     - in one bank
     - 0.94
     - 5.33
   * - restriction along y
     - 2 x 16 x 16 and 2 x 16 x 64
     - in one bank
     - 0.94
     - 5.33
   * - prolongation along y
     - 32 x 8 x 1 and 32 x 8 x 4
     - in different banks
     - 1.38
     - 2.67
   * - prolongation along z
     - 32 x 1 x 8 and 32 x 4 x 8
     - in different banks
     - 1.38
     - 2.67
   * - prolongation along x
     - 16 x 16 x 1 and 16 x 16 x 4
     - in one bank
     - 0.76
     - 2.67
   * - prolongation along y
     - 2 x 8 x 16 and 2 x 8 x 64
     - in one bank
     - 0.72
     - 2.67

Counters bound to the engine in the same run (``tb/top/grid_rate.sh``) show
where the cycles go. The engine reads one group of four ranks a cycle, so
restriction can never pass four reads a cycle. In the long restriction along
y it reads a full group in 239 of its 362 read cycles. A group is taken in
rank order, and when its first waiting entry needs a bank that a write-back
holds (62 times) or a rank whose next line is not loaded yet (31 times, at
the ends of rounds), the cycle reads only the entries before it, often none.
In the long prolongation along y, which writes back two words for each
read, write-backs hold the first waiting bank of 162 of the 361 groups, and
the collector raises the stall in 116 of the read cycles. A tile sends the
two words of each input word in consecutive cycles, but its column queue is
pulled at most every other cycle, so the count often reaches the threshold
of three and the stall stops every read. Where the lines of a group lie a multiple of
eight words apart, word k of every line of the group is in the same bank,
and the engine reads one word a cycle, along x and along y or z alike. Reads and write-backs together come to
4.2 bank accesses a cycle in restriction and 4.1 in prolongation, about half
of the eight that the specification's table assumes.

Bank priorities
~~~~~~~~~~~~~~~

A write-back is decided three cycles before its bank cycle, when the
collector pulls the word, so it has the bank first. Reads of the same bank
cycle are prepared later and take the banks left. Fill writes take what the
reads leave, and fill words for the grid banks wait while the engine reads.
Fill data is held in two registers by address parity, so each bank takes its
fill data from one of them without a pick.
The atom banks serve the sequencer's ring read first and fill second. No bank
sees more than one access a cycle, so reads and write-backs together stay at
eight a cycle.

Crossbar and skid buffer
~~~~~~~~~~~~~~~~~~~~~~~~

The engine gives each read the slot of its bank on the half-bus of its
tile's column (columns below NUM_TILES/4 are west) and the tile number as
tag. Slot j of either bus is a two-way pick of the outputs of banks j and
j + 4, and the tags follow the reads through the bank cycle in registers.
Each tile's column stage picks the word with its tag off the bus into its
pick register, so the bus runs from the SRAM outputs to a column register.

The crossbar path has three stages (bank register, SRAM read, pick
register) and the stall two (stall register, column register), so the skid
buffer is one word deep, and the pick register is that buffer. A read
decided in cycle d is shown to the tile in d + 3 if the column's copy of the
tile's ``st`` is low then, and held otherwise. Reads are decided only while
the stall register is low, so only the read of the cycle before a stall can
be caught. It is shown in the first cycle after release, one cycle before
the first word read after release arrives, so each tile sees its words with
the spacing at which they were read.

Write-back
~~~~~~~~~~

The collector pulls at most one word a cycle over each column's link, so
with twelve tiles each half writes back up to three words a cycle. The word
goes from the column's link register straight to the bank in its bank
cycle. A tile
pulled in one cycle waits one cycle while its write iterator steps, so a
column alternates between its two tiles when both have words. The iterator
holds the address of the tile's next word and the first word of its next
destination line. The step of that line by E lines is added when the line
ends, for both outcomes of the wrap of a, and the wrap picks one a cycle
later. Pulls of one cycle take distinct banks, in column order.

Readout
~~~~~~~

A readout reads two words a cycle over the slots of the west half-bus into a
beat of the result stream while the output queue has room. Grid fill words
wait while it reads.

Registers and AXI
-----------------

The AXI slave runs on ``axi_clk`` and takes one write and one read at a
time, address and data together. A toggle flop on ``axi_clk`` and its copy
on ``clk`` mark the first ``clk`` cycle of every ``axi_clk`` cycle, and a
write or read acts in that cycle alone. Read data is registered on ``clk``
and then on ``axi_clk``, so a read returns one ``axi_clk`` cycle after its
address. A read of ``PAIRS_LO`` latches the upper half for ``PAIRS_HI``.

The counters are split so that no add is wider than 16 bits. The pair
counter has a low part of 16 bits, which takes each neighbor's count, a
middle part of 16 bits and an upper part of 32 bits, and a carry out of a
part reaches the next part one cycle later. A read adds the carries still
on their way: the low carry into the middle part for ``PAIRS_LO``, and the
middle carry, or the one that the low carry would raise, into the upper
part latched for ``PAIRS_HI``. The two never wait at once, because a carry
into the upper part leaves the middle part at zero. ``BUSY_CYCLES`` is two
parts of 16 bits with the carry registered between them, and it stops where
both parts are all ones.

``TABLE_DATA`` keeps the last lower half written in a holding register. A
write of an upper half sends the entry (that upper half and the held lower
half) to the sequencer, and a further ``TABLE_DATA`` write waits, with its
ready low, until that entry has been broadcast.

Resets and clock gating
-----------------------

``rst_n`` is registered at its pin (``pin_rst_n`` in ``msm_top``), then
passes a hub register in ``top_bcast`` and a column register in each
``top_col`` before it reaches the tiles, which register it once more. The
port takes only the wire to the pin register out of its 400 ps budget, and
the pin register has a full cycle to reach the hub, the collector's output
stage and the AXI ready flag across the block. The clean rebuild's top
missed setup by 18.4 ps at SS from ``rst_n`` straight into the collector's
output clock gate (run ``signoff-top-4``), which the pin register removes.

The hub units run from the hub register. ``fill_ready``, ``res_valid`` and
the flag that opens the AXI ready outputs take the pin register, so they are
low from the cycle after the second edge at which ``rst_n`` is low, one cycle
before the hub units enter reset. At release they follow the hub, so no port
accepts a transfer while the logic behind it is in reset. The AXI ready
outputs are the slave's ready registers ANDed with that flag, which is an
``axi_clk`` flop of its own in ``top_csr``, next to the ready logic.

The flag samples the pin register only at ``axi_clk`` edges, so the readies
can stay high for one ``axi_clk`` cycle after the pin register falls, and a
transfer taken at the end of that cycle acts in the ``clk`` cycle after it.
The register map in ``top_csr`` therefore takes the hub's reset through two
more ``clk`` registers, one ``axi_clk`` cycle, so that this last action comes
before its reset in either phase. At release the first handshake comes at
least two ``clk`` cycles after the hub leaves reset, so the first transfer
still meets the register map out of reset. The ``clk`` flop that follows the ``axi_clk``
phase has no reset, because it must be right in the first cycle after every
handshake.

Every flop of the top except the pass-through stages, the reset, stall and
enable repeaters and a few control bits sits behind an ``msm_icg``. Every
gate enable includes its domain's reset, and every test enable is
``scan_en``. The column stages clock their broadcast registers only for a
command that an enabled tile of the column takes, or for TABLE and CONFIG.

Rules taken where the interface leaves a choice
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Question
     - Rule in the top
   * - Lower half sent with an upper ``TABLE_DATA`` write
     - The last lower half written, to any entry. The model keeps one for
       each entry, and both agree when a lower half comes just before its
       upper half.
   * - ``TABLE_DATA`` written while an entry waits for its broadcast
     - The write waits, with its ready low, until the entry has been sent.
   * - A grid pass with no enabled tile, NX zero or odd, NY or NZ zero, axis
       3, or a restriction whose axis size does not divide
     - ``STATUS.ERROR``, and the descriptor is skipped.
   * - A readout of 0 or more than 2,048 words
     - ``STATUS.ERROR``, and the descriptor is skipped.
   * - Fill words for the grid banks during a grid pass or readout
     - They wait until the engine has issued its last read.
   * - First transfer after ``rst_n``
     - ``fill_ready`` rises after the second edge that samples ``rst_n``
       high, once the pin register has passed the release on. The AXI slave
       takes transfers from the ``axi_clk`` edge after the first one at
       which the pin register is high.
