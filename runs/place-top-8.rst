place-top-8: the pipelined top RTL placed
==========================================

RTL ``99842df`` (the pipelined top of ``synth-top-2`` with the AXI readies on
``axi_clk`` flops), the tile view of ``place-tile-6`` and the floorplan and
placement scripts as committed. Synthesis gave 49,738 cells, as in
``synth-top-2``. Placement took 1,163 s and 3.0 GB on six threads::

    [INFO RSZ-0094] Found 277 endpoints with setup violations.
    worst slack max -44.34
    tns max -53.40
    Design area 137045 um^2 82% utilization.

The readies that missed by 277 ps in synthesis now leave from the
``axi_clk`` flag and reach their pins at 244 ps, against 862 ps required.
Every register-to-register path of both clocks meets 889 ps at SS with ideal
clocks. Two endpoints fail, both scan outputs in the functional mode.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - ``place-top-5``
     - ``place-top-8``
   * - WNS
     - -333 ps
     - -44.3 ps
   * - TNS
     - -110 ns
     - -53 ps
   * - failing endpoints
     - 879
     - 2
   * - cells
     - 60,449
     - 53,663
   * - SLVT share
     - 4.7%
     - 2.2%
   * - utilization (cells of both levels and SRAMs over the core)
     - 52.5%
     - 52.4%
   * - flops behind clock gates (both levels)
     - 
     - 98.7%

The two misses are ``scan_out[0]`` (-44.3 ps) and ``scan_out[13]``
(-9.1 ps). Every scan port sits at the south edge under the hub, and each
chain takes an equal share of the flops from west to east, so the chains
at the ends of the spine end about 300 um from their ``scan_out`` pin. The
functional mode holds those outputs to the 400 ps budget like every other
port, and the wire with its eight buffers takes 430 ps::

    g_col[0].u_col.g_tile[1].g_entry[5].word[10]$_DFF_P_/QN  72.72
    wire19336 ... wire19329 (BUFx4f_ASAP7_75t_L)            105 to 465
    output18808/Y                                           505.59
    scan_out[0] (out)                                       506.34
    slack (VIOLATED)                                        -44.34

The fix is in the stitching, not the RTL: chains whose stripe lies far from
the hub must start and end near it. That is left for the next placement.
Hold, the clock trees and the routes were not part of this run.
