signoff-top-1: first sign-off checks of the final top, in parts
================================================================

``signoff`` 1.6d on the final top of ``eco-top-1`` (GDS from ``gds-top``,
views of the signed-off tile), in both modes. It was not one complete run:
the checks ran as ``--only`` groups, each in a folder of its own, so the
command's verdict for every part is PARTIAL or FAIL and none is a sign-off.
``drc`` was not run at the top.

Parts and folders under ``build/signoff/``, with the commit of the
configuration:

* ``msm_top-function`` (``9616a0e``, 2 cores): design, bench, coverage,
  mutants.
* ``msm_top`` (``b1612a9``, 7 cores): lock, size, structure, crossings,
  equiv, placement, rtl reported; the run's own process was then killed by
  the kernel for memory (12.3 GB resident, with the flat timing, two other
  sign-off parts and a paused tile route on the machine), and its other
  checks gave no verdict. Its ``parasitics`` and ``layout`` feed the flat
  timing.
* ``msm_top-equiv3`` (``b6ef84e``): equiv and rtl again, with the top's scan
  listed under ``[[inserted]]`` and the fixed AXI bits under ``[[allow]]``
  (both had failed on that alone); structure with the same change in
  ``msm_top-equiv``.
* ``msm_top-power`` (``b1612a9``, 5 cores): gatesim, power, ir.
* ``msm_top-layout`` (``b6ef84e``, 8 cores): lock, macros, grid, routing,
  lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions, levels, goals, faults, record.

Verdicts::

    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        15 of 15 items passed, 1527 s
    PASS  coverage     3 of 3 items passed, 1583 s      lines 99.751 %, branches 98.819 %
    PASS  mutants      2 of 2 items passed, 3064 s      all 93.333 % (28 of 30), control 85 % (17 of 20)
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 68 s        (4 of 6 before the [[allow]] entries)
    PASS  crossings    2 of 2 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 58 s        (3 of 6 before the [[inserted]] entry)
    PASS  rtl          6 of 6 items passed, 300 s       (3 of 6 before the [[inserted]] entry)
    PASS  placement    4 of 4 items passed, 520 s
    PASS  gatesim      22 of 22 items passed, 1093 s
    PASS  power        4 of 4 items passed, 1231 s      210.56 mW (each tile counted at its own run's 9.142 mW)
    FAIL  ir           0 of 2 items passed, 1869 s
            fail drop/VDD: 5.209 % (at most 2.5), 36.5 mV at output19736 (587.493, 1.35)
            fail drop/VSS: 3.5571 % (at most 2.5), 24.9 mV at output19705 (587.493, 10.8)
    PASS  lvs          7 of 7 items passed, 516 s
    PASS  grid         7 of 7 items passed, 654 s
    PASS  parasitics   3 of 3 items passed, 726 s
    FAIL  electrical   7 of 13 items passed, 726 s
            fail slew/func/SS: 31 pins over; worst u_seq.group_sum[0][27]$_SDFFCE_PN0P_/SE 0.3665 ns (at most 0.32)
    FAIL  slack        29 of 36 items passed, 728 s
            fail setup/func/SS: -0.042282 ns, u_csr.cutoff_pending$_SDFF_PN0_/QN to u_seq.u_gate_counts.u_cell/ENA; 8 of 31932 endpoints miss, by 0.1386 ns in all
            fail hold/func/SS: -0.013675 ns, rst_n to u_csr.core_ok$_DFF_P_/D; 1 of 31932 endpoints miss
            fail hold/func/TT: -0.005517 ns, rst_n to u_csr.core_ok$_DFF_P_/D; 1 of 31932 endpoints miss
            fail hold/func/FF: -0.015293 ns, east_in[195] to u_pass_west.stored[195]$_DFF_P_/D; 111 of 31932 endpoints miss, by 0.8158 ns in all
            (shift: the same hold misses)
    PASS  corners      11 of 11 items passed, 728 s
    PASS  macros       11 of 11 items passed, 751 s
    PASS  exceptions   3 of 3 items passed, 1647 s
    PASS  constrained  19 of 19 items passed, 1648 s
    PASS  sdc          21 of 21 items passed, 1649 s
    FAIL  clocks       13 of 16 items passed, 1648 s
            fail port_skew/func/SS/clk: 0.047899 ns (at most 0.04445), u_pass_west.stored[54]$_DFF_P_/CLK at 0.8914, mean 0.8435; 20 of 983 port registers over
            fail port_skew/func/TT/clk: 0.046037 ns (at most 0.04445); 20 of 983 port registers over
            fail port_skew/func/FF/clk: 0.045904 ns (at most 0.04445); 20 of 983 port registers over
    FAIL  routing      5 of 6 items passed, 2486 s
            fail rules/Metal_Spacing/M4: 8 in routing/violations.txt: VDD and g_grid[0].u_sram.read_data[13] at 311.187 171.228 um, ... (the 8 of droute-top-2)
    PASS  levels       1 of 1 items passed
    ERROR goals        0 of 1 items passed
            error bench_pairs_per_cycle: this run measured no figure bench_pairs_per_cycle
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for msm_top: run once with --record, and commit it
    figures: wire_length_um=1.0351e+06 period_ns=0.889 setup_slack_ns=-0.042282 hold_slack_ns=-0.015293 timed_endpoints=64806 exceptions=2 excepted_endpoints=0

``goals`` and ``record`` err because of the split: the bench's figure lies
in another part, and the top has no recorded run yet, which only a complete
run with ``--record`` writes. ``drc`` has not run at the top; it comes once
the rest passes, in a complete run.

What the failures call for: the hub grid's M4 stripes ended further from
the SRAMs' pin edge (routing); hold delay on the pass-through, ``rst_n`` and
``res_ready`` inputs and a shorter path from ``cutoff_pending`` to the gate
enables (slack); the trunk's wire buffer and the west pass-through registers'
clock branch (clocks); the sequencer's scan-enable tree buffered (electrical);
bumps or straps nearer the die's east edge (ir).
