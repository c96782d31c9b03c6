checks-own-1: own checks before layout
======================================

The four own checks were run on what exists before routing, to see that
each reads its inputs and judges them. The tile's RTL is that of ``a96cea1``. The
tile's netlists are its synthesized ``synth.v`` and its placed and stitched
``place.v``. The top's netlist was written by ``write_verilog`` from the placed
database of ``place-top-4`` (RTL ``838c31e``), and the top's RTL was that of
the working tree. Runs used one or two threads beside other work on the
machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Time
   * - ``make scan-tile``
     - tile ``place.v``
     - 4 chains of 1,620 flops, none inverting, all 6,480 scan flops
       chained, 256 bits out of each chain right, PASS
     - 163 s, of which under 1 s is the shift
   * - ``scan_shift.py`` on the top
     - top ``place.v`` with the tile's ``place.v``
     - 16 chains: 0 to 14 on ``clk`` with 5,795 to 7,416 flops through 48
       tile chains, 15 on ``axi_clk`` with 95 flops; all 91,889 scan flops
       chained, every bit right, PASS
     - 320 s, of which 32 s is the shift
   * - ``reset_check.sh``
     - tile ``synth.v``, RTL
     - tile netlist with ``tile_en`` high and low PASS, top RTL with the
       tile netlist in all twelve tiles PASS, the three runs with the tile's
       RTL FAIL (Icarus cannot read it)
     - 12 s, 15 s and 153 s; 3 min in all
   * - ``flat_timing.tcl`` (``CLOCKS=ideal``)
     - both ``place.v``, no SPEF
     - FAIL in all four sessions on the missing SPEF and 509,587 unannotated
       nets, as it must; figures below
     - 77 to 105 s a session, 6 min in all
   * - ``power_ratios.py``
     - hand-made reports
     - 11.5% and 33.2% PASS; 20.3% idle FAIL; a missing figure FAIL
     - under 1 s

The tile's RTL fails in Icarus 13 on assignments of whole unpacked arrays::

    rtl/tile_csa.sv:17: the type of the variable 'rows' doesn't match the context type.
    rtl/tile_accum.sv:107: Array acc[i] needs 2 indices, but got only 1. (net)
    rtl/tile_force.sv:128: the type of the variable 'dk4' doesn't match the context type.

The same error stands at ``tile_accum.sv`` 104, ``tile_csa.sv`` 18 and 33,
``tile_force.sv`` 145 to 220 and ``tile_pair.sv`` 176 to 281. The RTL stays
as it is, so the tile is judged in four states on its netlist only.

Flat timing of the placed netlists with ideal clocks and no wires gave these
figures. Only the reading part is proved by them.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func, SS
     - -281.4 ps
     - -32.4 ns
     - +14.8 ps
   * - func, FF
     - -154.5 ps
     - -0.4 ns
     - -10.7 ps
   * - shift, SS
     - +5,638 ps
     - 0
     - +14.8 ps
   * - shift, FF
     - +5,808 ps
     - 0
     - +0.1 ps

The worst setup paths run from ``u_bcast.core_ok`` to the AXI ready outputs,
whose budget here counts from the mean clock arrival over both levels'
registers.

The power check of the sign-off command cannot give power before routing. A
trial on the tile's placed database with ``power_run=idle`` accepted the idle
window and counted its activity, then stopped after 51 minutes on one thread
with ``extraction found no routed net``. So the power ratios were tested only
on hand-made reports.

Not run yet: every check on the final netlists, flat timing with SPEF and
propagated clocks, and the six power runs, which all need the routed tile and
top. The flat build of the top's scan simulation in Verilator was stopped
after half an hour, and the script now builds each tile once as a
hierarchical block.
