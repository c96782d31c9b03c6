route-tile-1: the tile routed, extracted and streamed
=====================================================

The tile of ``place-tile-7`` and ``cts-tile-1`` (RTL of ``a96cea1``), taken
through global route with repair on the routes, detailed route, fill, the
final stage and the GDS stream (``make final-tile views-tile``). Detailed
routing took 59 min on eight threads and 13.6 GB at its peak, and ended
clean::

    Completing 100% with 0 violations.
    [INFO DRT-0267] cpu time = 07:08:05, elapsed time = 00:59:13, memory = 11244.10 (MB), peak = 13561.32 (MB)
    Total wire length = 167177 um.
    Total number of vias = 399074.
    [INFO ANT-0002] Found 0 net violations.
    Design area 6255 um^2 66% utilization.

The first attempt of the stage lost its routes: fill asked only for the RVT
fillers and stopped on the SLVT rows (``DPL-0050 No fillers found for
SLVTN``), before the database was written. Detailed route is now a stage of
its own that saves ``droute.odb``, and fill takes the fillers of all three
Vts. The final netlist also failed to build in Verilator, since the local
trees of the port-fed gates gave a leaf buffer and its net the same name.
The final stage now renames such nets; the names in ``drive_gate_directly``
are still to be changed at the next tree.

Timing on the extracted layout, one corner a session (from the view
stage's reports, scan enable held for setup and free for hold):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Mean clock arrival
     - Port registers around the mean
     - Worst clock-network slew
   * - SS
     - -1.6 ps (TNS -2.5 ps)
     - +19.7 ps
     - 317 ps
     - -13.8 to +24.3 ps
     - 53.0 ps
   * - TT
     - +86.6 ps
     - +10.8 ps
     - 222 ps
     - -9.4 to +17.1 ps
     - 43.2 ps
   * - FF
     - +131.1 ps
     - +2.7 ps
     - 169 ps
     - -6.6 to +13.2 ps
     - 40.1 ps

No slew, capacitance or fanout limit is broken at any corner. The GDS holds
136 cells and 10 via cells. The scan shift simulation passes on the final
netlist (4 chains of 1,620 flops, 1,876 shift cycles). The final netlist has
41,408 cells, 6.6% of them SLVT. The global route log of this run was
overwritten by a later start of the same stage, so its figures are not on
record.
