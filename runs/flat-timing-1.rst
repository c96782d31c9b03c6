flat-timing-1: the top's port budgets in flat timing
====================================================

The top's SDC counts its port budgets from the mean clock arrival at the
registers. At the top's own sign-off the tiles are Liberty views, so the
mean covers the top's registers alone. The flat session of ``checks-own-6``
read the same SDC with every tile as its netlist, so the mean also took in
the tiles' 77,760 registers, which are clocked earlier on average than the
top's 14,429. The mean moved 40.7 ps earlier at FF and 43.1 ps at SS, every input
budget with it, and the inputs missed hold where the top's sign-off meets
it.

``1254c6f`` disables timing at the tiles' clock input pins (each tile's
``clkbuf_0_clk/A`` and ``delaybuf_41_clk/A``) while the SDC is read, and
enables it again before any slack is taken. The SDC's ``at_mean_arrival``
then picks a top register at the top's own mean, and the paths that cross a
tile's edge keep the real clock arrivals of both levels. Constraints, budgets
and margins are those of the committed SDC.

The first trial re-enabled the pins with ``unset_disable_timing`` alone. Its
new check found ``There are 77760 unclocked register/latch pins``, since
OpenSTA keeps the clock network that it traced with the pins disabled, even
though every tile path was timed with its clock. Setting the clocks
propagated once more clears it, and that trial's func FF slack equals this
run's.

What ran
--------

``make flat-timing`` with the script of ``1254c6f``, on the inputs of
``checks-own-6``: the final netlists (``layout/final.v``) and SPEF
(``parasitics/SS.spef``, ``FF.spef``) of ``signoff-top-4`` and
``signoff-tile-10`` from the clean rebuild of ``clean-4``, given as
``FLAT_TOP``, ``FLAT_TILE``, ``FLAT_TOP_SPEF`` and ``FLAT_TILE_SPEF``. One
``sta`` session a mode and corner, one thread each, 516, 502, 406 and 410 s,
7.8 GB at most. The script of ``250619f`` ran once more on the same inputs
and gave the figures of ``checks-own-6`` exactly (408, 417, 296 and 310 s).
The endpoint counts below come from further sessions on the same inputs
with a listing of every violating endpoint added to a copy of each script.

Before (script of ``250619f``)::

    flat_timing: func SS: setup WNS -90.7 ps, TNS -127.0 ps
    flat_timing: func SS: hold WNS -42.9 ps, TNS -428.8 ps
    flat_timing: func FF: setup WNS 106.9 ps, TNS 0.0 ps
    flat_timing: func FF: hold WNS -38.0 ps, TNS -21587.8 ps
    flat_timing: shift SS: hold WNS 9.1 ps, TNS 0.0 ps
    flat_timing: shift FF: hold WNS 12.2 ps, TNS 0.0 ps
    flat_timing: FAIL, 2 of 4 sessions failed

After (``1254c6f``)::

    flat_timing: func SS: clk port budgets from the top's mean arrival 945.2 ps (both levels' 902.1 ps)
    flat_timing: func SS: setup WNS -130.4 ps, TNS -319.0 ps
    flat_timing: func SS: hold WNS 3.6 ps, TNS 0.0 ps
    flat_timing: func FF: clk port budgets from the top's mean arrival 585.3 ps (both levels' 544.6 ps)
    flat_timing: func FF: setup WNS 67.1 ps, TNS 0.0 ps
    flat_timing: func FF: hold WNS -15.4 ps, TNS -4526.9 ps
    flat_timing: shift SS: clk port budgets from the top's mean arrival 947.6 ps (both levels' 944.9 ps)
    flat_timing: shift SS: hold WNS 11.9 ps, TNS 0.0 ps
    flat_timing: shift FF: clk port budgets from the top's mean arrival 596.8 ps (both levels' 592.5 ps)
    flat_timing: shift FF: hold WNS 15.5 ps, TNS 0.0 ps
    flat_timing: FAIL, 2 of 4 sessions failed

Only ``clk`` reaches the tiles, so the ``axi_clk`` means are the same both
ways (990.4 ps at SS, 573.5 ps at FF in func). Shift setup is 5,218.7 ps at
SS and 5,607.2 ps at FF in both runs.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Check
     - Before
     - After
   * - func SS
     - setup
     - -90.7 ps, 4 endpoints, TNS -127.0 ps
     - -130.4 ps, 9 endpoints, TNS -319.0 ps
   * - func SS
     - hold
     - -42.9 ps, 61 endpoints, TNS -428.8 ps
     - +3.6 ps
   * - func FF
     - setup
     - +106.9 ps
     - +67.1 ps
   * - func FF
     - hold
     - -38.0 ps, 1,681 endpoints, TNS -21,587.8 ps
     - -15.4 ps, 996 endpoints, TNS -4,526.9 ps
   * - shift SS
     - hold
     - +9.1 ps
     - +11.9 ps
   * - shift FF
     - hold
     - +12.2 ps
     - +15.5 ps

To see that the budgets now equal the top's sign-off, a further session at
each corner wrote the slack of every path end from an input port or to an
output port in func. Wherever ``signoff-top-4``'s ``sta.tsv`` names the same
start and end (1,189 to 1,221 path ends for each corner and check), the two
agree to within 1.6 ps at SS and 2.0 ps at FF. The top's own misses come out
as at its sign-off: ``rst_n`` into ``u_collect.u_gate_out`` at -18.0 ps
(-18.4 ps there), SRAM 6's read data into ``u_collect.res_data[90]`` at
-12.4 ps (-12.4 ps), and ``u_csr.pairs_high_held[31]`` hold at FF at -1.1 ps
(-1.1 ps). Input setup moves the other way. The port paths into the tiles at
SS lose the 39.7 ps that the earlier reference had lent them, so
``scan_in[6]`` goes from -90.7 to -130.4 ps.

Remaining misses at SS (setup)
------------------------------

No endpoint inside a tile misses at either corner. Seven of the nine setup
misses are paths from the top into a tile input over a long top net, so the
tile pin sees a slow edge. The tile's first buffer is then 28 to 55 ps slower
than the same ``BUFx2`` further on, and every such input passes five or six
``BUFx2`` (the tile's hold buffers and its input buffer) before its register.
The tile's Liberty view gives each input one scalar setup that does not grow
with the slew, so the top's sign-off judged these paths at the tile pin with
that margin intact. This is the cause listed as ``tile_pin_slew`` in the
pending list.

.. list-table::
   :header-rows: 1

   * - Start, end
     - Cells
     - Slack (top's sign-off)
     - Cause
   * - ``scan_in[6]``, ``g_tile[8].u_tile/u_port.xb_data_q[28]/SI``
     - ``input19121`` (BUFx6f SLVT) into 37.4 fF of top wire; in the tile
       ``hold8998``, ``hold7067``, ``hold8999``, ``input6518``,
       ``hold9000``, ``hold7068`` (BUFx2)
     - -130.4 ps (-47.3 ps)
     - the known unbuffered wire into tile 8's ``scan_in[1]``: 358.1 ps edge
       at ``hold8998/A``, which then takes 89.1 ps
   * - ``scan_in[14]``, ``g_tile[11].u_tile/u_port.bc_data_q[19]/SI``
     - ``input19114`` (BUFx6f SLVT), 31.2 fF; ``hold9028``, ``hold7129``,
       ``hold9029``, ``input6519``, ``hold7130``
     - -55.3 ps (+17.8 ps)
     - 286.5 ps edge at tile 11's ``scan_in[2]``, ``hold9028`` 81.0 ps
   * - ``scan_in[5]``, ``g_tile[8].u_tile/u_port.xb_data_q[1]/SI``
     - ``input19120`` (BUFx3 LVT), 18.9 fF; ``hold8993``, ``hold7079``,
       ``hold8994``, ``input6517``, ``hold8995``, ``hold7080``
     - -32.2 ps (+25.6 ps)
     - 172.7 ps edge at tile 8's ``scan_in[0]``, ``hold8993`` 66.8 ps
   * - ``scan_in[1]``, ``g_tile[6].u_tile/u_port.xb_data_q[28]/SI``
     - ``input19116`` (BUFx2 SLVT), 23.3 fF; in tile 6 the same six
       buffers as on tile 8's ``scan_in[1]``
     - -30.3 ps (+40.6 ps)
     - 253.8 ps edge at tile 6's ``scan_in[1]``, ``hold8998`` 76.6 ps
   * - ``scan_in[7]``, ``g_tile[8].u_tile/u_port.rs_data[6]/SI``
     - ``input19122`` (BUFx12f SLVT), 23.2 fF; ``hold9356``, ``hold7349``,
       ``hold9357``, ``input6520``, ``hold7350``
     - -30.1 ps (+28.6 ps)
     - 193.6 ps edge at tile 8's ``scan_in[3]``, ``hold9356`` 69.9 ps
   * - ``g_col[3].u_col.tile_rst_n``, ``g_tile[3].u_tile/u_port.rst_n_q/D``
     - ``hold22601``, ``hold21180`` (HB4xp67), ``place18623`` (BUFx5),
       ``_48732_`` (INVx1), ``place16123`` (BUFx3) into 24.5 fF;
       ``hold9240``, ``hold7337``, ``hold9241``, ``input6515``, ``hold7338``
     - -8.3 ps (+42.5 ps)
     - 132.8 ps edge at tile 3's ``rst_n``, ``hold9240`` 56.5 ps; the two
       hold cells of the top's column take 232 ps of the path
   * - ``scan_in[0]``, ``g_tile[6].u_tile/u_port.xb_data_q[1]/SI``
     - ``input19109`` (BUFx2), 18.7 fF; in tile 6 the same six buffers as
       on tile 8's ``scan_in[0]``
     - -1.9 ps (+61.5 ps)
     - 202.7 ps edge at tile 6's ``scan_in[0]``, ``hold8993`` 70.4 ps
   * - ``rst_n``, ``u_collect.u_gate_out.u_cell/ENA``
     - ``input19046`` (BUFx12f), ``wire11908`` (BUFx16f), ``_62134_``
       (AND4x1), ``_62135_`` (INVx1), all SLVT
     - -18.0 ps (-18.4 ps)
     - the top's own miss (``top_timing``)
   * - ``g_grid[6].u_sram.u_macro/rd_out[26]``,
       ``u_collect.res_data[90]/D``
     - the SRAM (239.8 ps), ``_77219_`` (AO21x2), ``_57539_``, ``_57540_``
       (AO21x1), ``_57541_`` (AO32x1), ``place12121`` (BUFx10), ``_57544_``
       (OA211x2), ``_57545_`` (AO21x1), all SLVT
     - -12.4 ps (-12.4 ps)
     - the top's own miss (``top_timing``)

For ``scan_in[6]``, the data must reach tile 8's pin by 1,421.4 ps flat,
83.3 ps before the 1,504.7 ps that the view's setup allows. About 55 ps of
that is ``hold8998`` with the slow edge, and the rest is the view's setup
itself against the tile's paths as they are timed flat.

Remaining misses at FF (hold)
-----------------------------

Of the 996 endpoints, 995 are paths from a tile register into the top, and
one is the top's own ``u_csr.pairs_high_held[31]`` (-1.1 ps, two RVT cells
from ``u_csr.pairs_high[30]``, as at its sign-off). By endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Start, end
     - Worst
   * - 982
     - the tiles' result registers (``u_port.rs_data[*]``) into the
       columns' entry words (``g_col[*].u_col.g_tile[*].g_entry[*].word[*]/D``)
     - -14.5 ps
   * - 7
     - scan hand-offs, from the last flop of a tile's chain through its
       ``scan_out`` pin into the next flop of the top's chain
       (``u_pass_west.stored[287]``, three entry words, ``u_fill.beat[225]``,
       ``u_bank.atom_address[10]``, ``u_pass_east.stored[286]``, each at SI)
     - -15.4 ps
   * - 3
     - ``u_port.rs_last`` into ``g_col[*].u_col.drain_last[*]``
     - -8.4 ps
   * - 3
     - ``u_port.rs_kind[0]`` into ``arrive_grid``, ``credit`` and
       ``queue_write_ptr`` of the columns
     - -6.1 ps

The worst result path is ``g_tile[4].u_tile/u_port.rs_data[41]`` (SDFHx1),
``_60369_`` (INVx1), ``place2666`` (BUFx2), ``output6633`` (BUFx2) into
``g_col[4].u_col.g_tile[0].g_entry[4].word[41]/D``, at -14.5 ps against
+8.0 ps at the top's sign-off. The tile's FF view gives ``rs_data[41]`` one
clock-to-output of 258.7 ps at this load, and the top's early derate makes
it 245.8 ps. Flat, the stretch from the tile's clock pin to ``output6633/Y``
takes about 220 ps at the early derate (the top's clock reaches the tile's
``clkbuf_0_clk/A`` at 347.2 ps, the data leave ``output6633`` at 564.8 ps).
The data thus leave the tile about 25 ps sooner than the top's sign-off
assumes. The columns' entry registers are clocked 114 ps after the tile's
output register (609.8 against 495.4 ps), less 33.0 ps of common path, so
the hold margin that the view left is gone. The worst scan hand-off
(``g_tile[0].u_tile/u_port.bc_data_q[33]``, ``output6595``, three BUFx6f
repeaters, ``u_pass_west.stored[287]/SI``, -15.4 ps against +5.3 ps at
sign-off, where the other six hand-offs had +8.5 to +18.3 ps) has the same
cause. At the top's sign-off these paths kept only a few picoseconds of
hold slack (+8.0 ps on ``word[41]``), so a shift of this size takes about a
thousand of them below zero together.

Not checked
-----------

TT was not run, since the check covers SS and FF only. The check's new miss
was seen to fail on a tile netlist with its clock input left open
(``checks-fail.rst``). The fix for either kind of miss (buffering the top's nets
into the tiles' inputs, and hold margin on the result and scan paths out of
the tiles against the view's clock-to-output) is left to the top's flow;
this run changes no design file.
