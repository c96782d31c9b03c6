checks-own-4: scan shift, four-state reset and flat timing on the final top
===========================================================================

The project's own checks on the final top of ``eco-top-1`` (flow at
``b1612a9``, frozen RTL of ``2d8f0f5``) and the signed-off tile of
``eco-tile-2`` / ``signoff-tile-6``.

Scan shift (``make scan-top``, 4 threads, 278 s, 35 s of it shifting)::

    scan_shift: 92273 of 92273 scan flops on 16 chains of msm_top
    scan_shift: chain 0: 5821 flops, inverting, clock clk
    scan_shift: chain 4: 7441 flops, inverting, clock clk
    scan_shift: chain 7: 5822 flops, not inverting, clock clk
    scan_shift: chain 14: 7442 flops, not inverting, clock clk
    scan_shift: chain 15: 96 flops, not inverting, clock axi_clk
    scan_shift: chain 0: 1877 bits checked after 5821 cycles, 0 wrong; the data show 5821 cycles, inverted
    scan_shift: chain 15: 7602 bits checked after 96 cycles, 0 wrong; the data show 96 cycles, not inverted
    scan_shift: 7698 shift cycles, 278 s in all, 35 s of shift
    scan_shift: PASS

Four-state reset (``make reset-check``, one thread)::

    reset_check: tile-rtl-on: PASS in 1 s
    reset_check: tile-netlist-on: PASS in 9 s
    reset_check: tile-rtl-off: PASS in 1 s
    reset_check: tile-netlist-off: PASS in 9 s
    reset_check: top-rtl: PASS in 6 s
    reset_check: top-tile-netlist: PASS in 122 s
    reset_check: tile-final: PASS in 14 s
    reset_check: top-final: PASS in 197 s     (every control output known over 401 cycles)
    reset_check: 8 passed, 0 failed

Flat timing (``make flat-timing``: both levels' final netlists from the
sign-off runs' ``layout/final.v``, each tile copy's SPEF by ``read_spef
-path``, one ``sta`` session a mode and corner; 409, 414, 287 and 286 s)::

    func SS:  setup WNS -42.3 ps, TNS -193.6 ps;  hold WNS -62.2 ps, TNS -201.5 ps
    func FF:  setup WNS 149.8 ps;                 hold WNS -56.9 ps, TNS -17931.7 ps
    shift SS: setup WNS 5214.5 ps;                hold WNS -5.7 ps, TNS -5.7 ps
    shift FF: setup WNS 5605.3 ps;                hold WNS -4.2 ps, TNS -47.8 ps
    flat_timing: FAIL, 4 of 4 sessions failed

Worst paths (``build/checks/flat-timing/*_func_*.rpt``)::

    SS hold -62.2 rst_n -> u_csr.core_ok$_DFF_P_
    SS hold -17.3 res_ready -> u_collect.res_data[13]$_DFFE_PP_
    SS hold -15.5 scan_in[9] -> u_bank.grid_address[57]$_DFF_P_
    FF hold -56.9 east_in[195] -> u_pass_west.stored[195]$_DFF_P_
    FF hold -35.8 rst_n -> u_csr.core_ok$_DFF_P_

Setup agrees with the top's own timing after the ECO (-42.3 ps, the CSR's
``cutoff_pending`` into the sequencer's gate enables). Hold is worse flat than
at the top alone (-14.7 ps on ``east_in`` there): the flat sessions take the
port budgets from the mean clock arrival over the tiles' registers as well as
the top's, which lies later, so every input's minimum delay counts from a
later edge. Both readings miss; the fix is hold delay on the pass-through,
``rst_n`` and ``res_ready`` inputs by a routing ECO.

Each session also counts 4 unannotated nets as a miss: ``s_axi_awaddr[1:0]``
and ``s_axi_araddr[1:0]``, the unread byte-address bits, which have no wire
and so no parasitics. The script does not yet tell an unloaded port from an
unrouted net; this is listed as its weakness, not waived.

Power ratios (``scripts/power_ratios.py`` with the arguments of ``make
power-ratios``, the top's workload report taken from the ``msm_top-power``
part of ``signoff-top-1``; the idle and quarter-load runs are ``signoff run
--only power -D power_run=...`` on the same final top, 3 cores each, and the
tile's from ``signoff-tile-6``)::

    power_ratios: top workload: 20.962 mW of standard cells (210.557 mW in all, 189.595 mW of macros)
    power_ratios: top idle: 9.944 mW of standard cells (199.502 mW in all, 189.558 mW of macros)
    power_ratios: top quarterload: 13.449 mW of standard cells (203.043 mW in all, 189.594 mW of macros)
    power_ratios: tile workload: 9.142 mW of standard cells
    power_ratios: tile idle: 0.716 mW of standard cells
    power_ratios: tile quarterload: 9.187 mW of standard cells
    power_ratios: block workload: 130.663 mW of standard cells
    power_ratios: block idle: 18.535 mW of standard cells
    power_ratios: block quarterload: 47.454 mW of standard cells
    power_ratios: idle is 14.2% of full load, limit 15%, met
    power_ratios: quarterload is 36.3% of full load, limit 40%, met
    power_ratios: PASS

The sign-off command counts each tile at its own workload run's 9.142 mW in
every top run, so the script takes the tiles' idle and quarter-load power
from the tile's own runs (idle: twelve idle tiles; quarter load: three loaded and nine idle). The
macros' 189.6 mW in the top's figures is those twelve tiles and the twelve
SRAMs' Liberty power, which the ratios leave out.
