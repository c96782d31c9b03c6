checks-own-7: the own checks on the final layouts of clean-7
=============================================================

The own checks ran on the final layouts of ``clean-7`` (tile of
``signoff-tile-13``, top routed as it stood from ``groute-top-13``), on the
RTL of ``5fe3cea`` and the flow of ``11ee4b6``, each by its ``make`` target
from the project root, beside the top's sign-off and a global route.

Scan shift and reset (``make scan-tile scan-top reset-check THREADS=3``;
53, 193 and 266 s)::

    scan_shift: 6480 of 6480 scan flops on 4 chains of msm_tile
    scan_shift: 1876 shift cycles, 51 s in all, 0 s of shift
    scan_shift: PASS
    scan_shift: 92276 of 92276 scan flops on 16 chains of msm_top
    scan_shift: 7698 shift cycles, 192 s in all, 26 s of shift
    scan_shift: PASS
    reset_check: top-final: PASS in 136 s
    reset_check: 8 passed, 0 failed

Utilization, SLVT and gated flops (``make checks-final``, 15 s)::

    utilization: 58.2% (own cells 5550.1, core 9535.1 um2), target 58% within 1 points
    utilization: 52.0% (own cells 9076.1, 12 x fakeram_256x64 8426.9, 12 x msm_tile 69186.7, core 166756.5 um2), target 52% within 1 points
    slvt_share: 6.6% SLVT of 41372 cells (RVT 35338, LVT 3318, SLVT 2716), limit 32%
    slvt_share: 4.0% SLVT of 64517 cells (RVT 50473, LVT 11451, SLVT 2593), limit 32%
    gated_flops: 98.7% behind clock gates (own 13399 of 14516, 12 x msm_tile 6470 of 6480), limit 90%

Slew at the tiles' input pins (``make tile-pin-slew``, 89 s)::

    tile_pin_slew: func SS: 1860 tile input pins, worst 275.4 ps at g_tile[5].u_tile/xb_data[28], 0 over 320 ps
    tile_pin_slew: func FF: 1860 tile input pins, worst 237.9 ps at g_tile[5].u_tile/xb_data[28], 0 over 320 ps

On ``clean-4`` six pins were over at SS (366.0 ps at tile 8's ``scan_in[1]``),
since that layout's tile views gave the pins no limit. The views of
``5790f9b`` carry each pin's ``max_transition``, and the global route's
slew repair and margin now keep every tile pin under it.

Flat timing (``flat-timing-2``)
-------------------------------

``make flat-timing`` with both levels' netlists from the sign-off runs'
``layout/final.v`` (the tile's from ``signoff-tile-13``, whose layout is the
same file as the tile of ``clean-7``, the top's from ``signoff-top-5``) and
each tile copy's SPEF by ``read_spef -path``; 318, 376, 368 and 331 s::

    flat_timing: func SS: clk port budgets from the top's mean arrival 838.0 ps (both levels' 789.7 ps)
    flat_timing: func SS: setup WNS -49.6 ps, TNS -114.7 ps
    flat_timing: func SS: hold WNS 7.4 ps, TNS 0.0 ps
    flat_timing: func FF: setup WNS 125.0 ps, TNS 0.0 ps
    flat_timing: func FF: hold WNS -15.0 ps, TNS -15.8 ps
    flat_timing: shift SS: setup WNS 128.1 ps, TNS 0.0 ps
    flat_timing: shift SS: hold WNS 7.4 ps, TNS 0.0 ps
    flat_timing: shift FF: hold WNS -15.0 ps, TNS -15.8 ps
    each session: 4 unloaded input ports, no wire to annotate: s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]
    flat_timing: FAIL, 3 of 4 sessions failed

The setup misses are the top's sign-off misses seen through the tile:
``scan_in[1]`` into tile 6's ``u_port.xb_data_q[28]`` (-49.6 ps),
``scan_in[14]`` into tile 11's ``u_port.bc_data_q[19]`` (-45.0 ps),
``res_ready`` into ``u_collect.res_data[79]`` and ``[50]`` (-12.8 and -3.4
ps) and ``scan_in[0]`` into tile 6 (-3.8 ps). At FF three hold endpoints
miss: tile 0's scan output into ``u_pass_west.stored[287]`` (-15.0 ps, an SI
pin that the top's own ECO brought to +4.9 ps against the tile's view), tile 7's ``rs_last`` into ``g_col[1].u_col.drain_last[1]``
(-0.6 ps) and ``u_bank.grid_source_n[1][6]`` into SRAM 4's ``wd_in[27]``
(-0.2 ps, an *estimate*). On ``clean-4`` flat timing read -130.4 ps of setup
and -38.0 ps of hold at FF on 996 endpoints; the tile-output pads of the
global route (``e8da08a``) took the hold TNS from -21.6 ns to -15.8 ps.
