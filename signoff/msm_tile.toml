include = "signoff/msm_tile.limits.toml"
design = "designs/msm_tile.json"

# The early timing audit of the shift mode ran past its time-out on a loaded machine.
patience = 2

[files]
synth = "build/msm_tile/synth.v"
odb = "build/msm_tile/final.odb"
gds = "build/msm_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msm_tile.shift.sdc"]

# Port budgets
# Every tile port is registered in the tile and in the top's column stage. Of the 889 ps the
# column stage takes 589 and the tile 300. Shift gives every port the top's 4 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.589]
output_ns = [0.0, 0.589]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# The tile is tested where it stands in msm_top, whose banks need the SRAM model
[[macro]]
name = "fakeram_256x64"

# The tile at its own ports, in ways that the top's sequencer never drives it: stalls during short-range
# passes, commands in consecutive cycles, a GRID_SETUP behind an open drain and the credit count
[[extra_bench]]
top = "tile_tb"
files = ["tb/tile/tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+vectors=tests/cases/tile"]

# Power runs
# make power-runs checks power again with power_run set to idle and quarterload, each over the
# window that the bench prints for its run.
[vars]
power_run = "workload"

[power]
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"
