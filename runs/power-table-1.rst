power-table-1: the power runs of clean-4 in one table
=====================================================

The table's generator ran on the clean clone's build folder of ``clean-4``::

    python3 scripts/power_table.py --full-runs '``signoff-tile-10``, ``signoff-top-4``' --load-runs '``checks-own-6``'

It reads ``report.json`` of the full sign-off
runs in ``build/signoff/`` and of the four runs of ``make power-runs`` in
``build/signoff-power/``, the top's ``power/instances.tsv`` (one row of power
for each instance) and the top's ``activity/activity.tcl`` (the toggle rate of
every port), in 4 s::

    power_table: msm_tile workload: 9.122 mW on the run test=workload, mode func, corner TT (build/signoff/msm_tile/report.json)
    power_table: msm_tile idle: 0.7177 mW on the run test=idle, mode func, corner TT (build/signoff-power/msm_tile-idle/report.json)
    power_table: msm_tile quarterload: 9.169 mW on the run test=quarterload, mode func, corner TT (build/signoff-power/msm_tile-quarterload/report.json)
    power_table: msm_top workload: 210.7 mW on the run test=workload, mode func, corner TT (build/signoff/msm_top/report.json)
    power_table: msm_top idle: 199.5 mW on the run test=idle, mode func, corner TT (build/signoff-power/msm_top-idle/report.json)
    power_table: msm_top quarterload: 203 mW on the run test=quarterload, mode func, corner TT (build/signoff-power/msm_top-quarterload/report.json)
    power_table: msm_top workload: 288 east_in bits at 562.4 M toggles a second
    power_table: msm_top idle: 288 east_in bits at 0.0 M toggles a second
    power_table: msm_top quarterload: 288 east_in bits at 0.0 M toggles a second
    power_table: msm_top workload: 12 SRAM rows, 37.893 mW; pass-through 3.347 mW
    power_table: msm_top idle: 12 SRAM rows, 37.857 mW; pass-through 2.155 mW
    power_table: msm_top quarterload: 12 SRAM rows, 37.892 mW; pass-through 2.155 mW
    power_table: workload: SRAMs 79.893 mW = Liberty 37.893 + 42.000 mW more
    power_table: idle: SRAMs 79.857 mW = Liberty 37.857 + 42.000 mW more
    power_table: quarterload: SRAMs 79.892 mW = Liberty 37.892 + 42.000 mW more
    power_table: workload: with the SRAMs 100.0% of full load
    power_table: idle: with the SRAMs 46.8% of full load
    power_table: quarterload: with the SRAMs 60.5% of full load

The table it prints stands in *Fussen-MSM verification*, section "Power
ratios". Its standard-cell figures and ratios are those of ``make
power-ratios`` in ``checks-own-6`` (130.778, 18.810 and 47.635 mW, 14.4% and
36.4%). The new figures are the SRAMs' share of the top's macro power, the
pass-through's part of the top's own cells, and the toggle rate of
``east_in`` in each run.

The top's ``macro_power_mw`` holds the twelve tiles at the 9.122 mW of the
tile's full-load run in all three runs (the report's note "each msm_tile
counts with the 9.122 mW of its own run"). Less the tiles, it leaves 79.89
mW. The SRAM rows of ``instances.tsv`` give 37.89 mW of it from the SRAM's
typical Liberty view, and the remaining 42.00 mW in every run equals twelve
times the 3.5 mW of ``macro_mw`` in the top's limits. The SRAM figures are
therefore estimates.

Seen to fail
------------

With the power runs' folder missing (``--power`` pointing at an empty
path), exit status 1::

    power_table: cannot read .../none/msm_tile-idle/report.json: [Errno 2] No such file or directory: '.../none/msm_tile-idle/report.json'
    power_table: FAIL
