include = "signoff/msm_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/msm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msm_top.shift.sdc"]

[files]
synth = "build/msm_top/synth.v"
odb = "build/msm_top/final.odb"
gds = "build/msm_top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "msm_tile"
lef = "build/msm_tile/msm_tile.lef"
gds = "build/msm_tile/msm_tile.gds"
lib = { slow = "build/msm_tile/msm_tile_SS.lib", typical = "build/msm_tile/msm_tile_TT.lib", fast = "build/msm_tile/msm_tile_FF.lib" }

# Scan
# The top's flops are swapped for scan flops after the floorplan and stitched by location after
# placement, with the tiles' chains threaded into the top's sixteen.
[[inserted]]
hold = { scan_en = 0, "g_tile*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# AXI4-Lite slave (Fussen-MSM interface, AXI4-Lite control)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the slave always answers OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so byte address bits 1 and 0 are ignored, as the interface specifies"

# Power runs
# make power-runs checks power again with power_run set to idle and quarterload, each over the
# window that the bench prints for its run.
[vars]
power_run = "workload"

# Bump feed points, written by flow/msm_top/bumps.tcl: each rail's pads on a
# 50 um lattice, fed at the M8 and M9 strap crossings under each 16 um pad
[power]
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"
sources.VDD = [
  ["M9", 39.080, 39.080],
  ["M9", 39.080, 47.080],
  ["M9", 47.080, 39.080],
  ["M9", 47.080, 47.080],
  ["M9", 39.080, 87.080],
  ["M9", 39.080, 95.080],
  ["M9", 47.080, 87.080],
  ["M9", 47.080, 95.080],
  ["M9", 39.080, 143.080],
  ["M9", 39.080, 151.080],
  ["M9", 47.080, 143.080],
  ["M9", 47.080, 151.080],
  ["M9", 39.080, 191.080],
  ["M9", 39.080, 199.080],
  ["M9", 47.080, 191.080],
  ["M9", 47.080, 199.080],
  ["M9", 39.080, 239.080],
  ["M9", 39.080, 247.080],
  ["M9", 47.080, 239.080],
  ["M9", 47.080, 247.080],
  ["M9", 87.080, 39.080],
  ["M9", 87.080, 47.080],
  ["M9", 95.080, 39.080],
  ["M9", 95.080, 47.080],
  ["M9", 87.080, 87.080],
  ["M9", 87.080, 95.080],
  ["M9", 95.080, 87.080],
  ["M9", 95.080, 95.080],
  ["M9", 87.080, 143.080],
  ["M9", 87.080, 151.080],
  ["M9", 95.080, 143.080],
  ["M9", 95.080, 151.080],
  ["M9", 87.080, 191.080],
  ["M9", 87.080, 199.080],
  ["M9", 95.080, 191.080],
  ["M9", 95.080, 199.080],
  ["M9", 87.080, 239.080],
  ["M9", 87.080, 247.080],
  ["M9", 95.080, 239.080],
  ["M9", 95.080, 247.080],
  ["M9", 143.080, 39.080],
  ["M9", 143.080, 47.080],
  ["M9", 151.080, 39.080],
  ["M9", 151.080, 47.080],
  ["M9", 143.080, 87.080],
  ["M9", 143.080, 95.080],
  ["M9", 151.080, 87.080],
  ["M9", 151.080, 95.080],
  ["M9", 143.080, 143.080],
  ["M9", 143.080, 151.080],
  ["M9", 151.080, 143.080],
  ["M9", 151.080, 151.080],
  ["M9", 143.080, 191.080],
  ["M9", 143.080, 199.080],
  ["M9", 151.080, 191.080],
  ["M9", 151.080, 199.080],
  ["M9", 143.080, 239.080],
  ["M9", 143.080, 247.080],
  ["M9", 151.080, 239.080],
  ["M9", 151.080, 247.080],
  ["M9", 191.080, 39.080],
  ["M9", 191.080, 47.080],
  ["M9", 199.080, 39.080],
  ["M9", 199.080, 47.080],
  ["M9", 191.080, 87.080],
  ["M9", 191.080, 95.080],
  ["M9", 199.080, 87.080],
  ["M9", 199.080, 95.080],
  ["M9", 191.080, 143.080],
  ["M9", 191.080, 151.080],
  ["M9", 199.080, 143.080],
  ["M9", 199.080, 151.080],
  ["M9", 191.080, 191.080],
  ["M9", 191.080, 199.080],
  ["M9", 199.080, 191.080],
  ["M9", 199.080, 199.080],
  ["M9", 191.080, 239.080],
  ["M9", 191.080, 247.080],
  ["M9", 199.080, 239.080],
  ["M9", 199.080, 247.080],
  ["M9", 239.080, 39.080],
  ["M9", 239.080, 47.080],
  ["M9", 247.080, 39.080],
  ["M9", 247.080, 47.080],
  ["M9", 239.080, 87.080],
  ["M9", 239.080, 95.080],
  ["M9", 247.080, 87.080],
  ["M9", 247.080, 95.080],
  ["M9", 239.080, 143.080],
  ["M9", 239.080, 151.080],
  ["M9", 247.080, 143.080],
  ["M9", 247.080, 151.080],
  ["M9", 239.080, 191.080],
  ["M9", 239.080, 199.080],
  ["M9", 247.080, 191.080],
  ["M9", 247.080, 199.080],
  ["M9", 239.080, 239.080],
  ["M9", 239.080, 247.080],
  ["M9", 247.080, 239.080],
  ["M9", 247.080, 247.080],
  ["M9", 287.080, 39.080],
  ["M9", 287.080, 47.080],
  ["M9", 295.080, 39.080],
  ["M9", 295.080, 47.080],
  ["M9", 287.080, 87.080],
  ["M9", 287.080, 95.080],
  ["M9", 295.080, 87.080],
  ["M9", 295.080, 95.080],
  ["M9", 287.080, 143.080],
  ["M9", 287.080, 151.080],
  ["M9", 295.080, 143.080],
  ["M9", 295.080, 151.080],
  ["M9", 287.080, 191.080],
  ["M9", 287.080, 199.080],
  ["M9", 295.080, 191.080],
  ["M9", 295.080, 199.080],
  ["M9", 287.080, 239.080],
  ["M9", 287.080, 247.080],
  ["M9", 295.080, 239.080],
  ["M9", 295.080, 247.080],
  ["M9", 343.080, 39.080],
  ["M9", 343.080, 47.080],
  ["M9", 351.080, 39.080],
  ["M9", 351.080, 47.080],
  ["M9", 343.080, 87.080],
  ["M9", 343.080, 95.080],
  ["M9", 351.080, 87.080],
  ["M9", 351.080, 95.080],
  ["M9", 343.080, 143.080],
  ["M9", 343.080, 151.080],
  ["M9", 351.080, 143.080],
  ["M9", 351.080, 151.080],
  ["M9", 343.080, 191.080],
  ["M9", 343.080, 199.080],
  ["M9", 351.080, 191.080],
  ["M9", 351.080, 199.080],
  ["M9", 343.080, 239.080],
  ["M9", 343.080, 247.080],
  ["M9", 351.080, 239.080],
  ["M9", 351.080, 247.080],
  ["M9", 391.080, 39.080],
  ["M9", 391.080, 47.080],
  ["M9", 399.080, 39.080],
  ["M9", 399.080, 47.080],
  ["M9", 391.080, 87.080],
  ["M9", 391.080, 95.080],
  ["M9", 399.080, 87.080],
  ["M9", 399.080, 95.080],
  ["M9", 391.080, 143.080],
  ["M9", 391.080, 151.080],
  ["M9", 399.080, 143.080],
  ["M9", 399.080, 151.080],
  ["M9", 391.080, 191.080],
  ["M9", 391.080, 199.080],
  ["M9", 399.080, 191.080],
  ["M9", 399.080, 199.080],
  ["M9", 391.080, 239.080],
  ["M9", 391.080, 247.080],
  ["M9", 399.080, 239.080],
  ["M9", 399.080, 247.080],
  ["M9", 439.080, 39.080],
  ["M9", 439.080, 47.080],
  ["M9", 447.080, 39.080],
  ["M9", 447.080, 47.080],
  ["M9", 439.080, 87.080],
  ["M9", 439.080, 95.080],
  ["M9", 447.080, 87.080],
  ["M9", 447.080, 95.080],
  ["M9", 439.080, 143.080],
  ["M9", 439.080, 151.080],
  ["M9", 447.080, 143.080],
  ["M9", 447.080, 151.080],
  ["M9", 439.080, 191.080],
  ["M9", 439.080, 199.080],
  ["M9", 447.080, 191.080],
  ["M9", 447.080, 199.080],
  ["M9", 439.080, 239.080],
  ["M9", 439.080, 247.080],
  ["M9", 447.080, 239.080],
  ["M9", 447.080, 247.080],
  ["M9", 487.080, 39.080],
  ["M9", 487.080, 47.080],
  ["M9", 495.080, 39.080],
  ["M9", 495.080, 47.080],
  ["M9", 487.080, 87.080],
  ["M9", 487.080, 95.080],
  ["M9", 495.080, 87.080],
  ["M9", 495.080, 95.080],
  ["M9", 487.080, 143.080],
  ["M9", 487.080, 151.080],
  ["M9", 495.080, 143.080],
  ["M9", 495.080, 151.080],
  ["M9", 487.080, 191.080],
  ["M9", 487.080, 199.080],
  ["M9", 495.080, 191.080],
  ["M9", 495.080, 199.080],
  ["M9", 487.080, 239.080],
  ["M9", 487.080, 247.080],
  ["M9", 495.080, 239.080],
  ["M9", 495.080, 247.080],
  ["M9", 543.080, 39.080],
  ["M9", 543.080, 47.080],
  ["M9", 551.080, 39.080],
  ["M9", 551.080, 47.080],
  ["M9", 543.080, 87.080],
  ["M9", 543.080, 95.080],
  ["M9", 551.080, 87.080],
  ["M9", 551.080, 95.080],
  ["M9", 543.080, 143.080],
  ["M9", 543.080, 151.080],
  ["M9", 551.080, 143.080],
  ["M9", 551.080, 151.080],
  ["M9", 543.080, 191.080],
  ["M9", 543.080, 199.080],
  ["M9", 551.080, 191.080],
  ["M9", 551.080, 199.080],
  ["M9", 543.080, 239.080],
  ["M9", 543.080, 247.080],
  ["M9", 551.080, 239.080],
  ["M9", 551.080, 247.080],
]
sources.VSS = [
  ["M9", 19.080, 11.080],
  ["M9", 19.080, 19.080],
  ["M9", 27.080, 11.080],
  ["M9", 27.080, 19.080],
  ["M9", 19.080, 67.080],
  ["M9", 19.080, 75.080],
  ["M9", 27.080, 67.080],
  ["M9", 27.080, 75.080],
  ["M9", 19.080, 115.080],
  ["M9", 19.080, 123.080],
  ["M9", 27.080, 115.080],
  ["M9", 27.080, 123.080],
  ["M9", 19.080, 163.080],
  ["M9", 19.080, 171.080],
  ["M9", 27.080, 163.080],
  ["M9", 27.080, 171.080],
  ["M9", 19.080, 211.080],
  ["M9", 19.080, 219.080],
  ["M9", 27.080, 211.080],
  ["M9", 27.080, 219.080],
  ["M9", 19.080, 267.080],
  ["M9", 19.080, 275.080],
  ["M9", 27.080, 267.080],
  ["M9", 27.080, 275.080],
  ["M9", 67.080, 11.080],
  ["M9", 67.080, 19.080],
  ["M9", 75.080, 11.080],
  ["M9", 75.080, 19.080],
  ["M9", 67.080, 67.080],
  ["M9", 67.080, 75.080],
  ["M9", 75.080, 67.080],
  ["M9", 75.080, 75.080],
  ["M9", 67.080, 115.080],
  ["M9", 67.080, 123.080],
  ["M9", 75.080, 115.080],
  ["M9", 75.080, 123.080],
  ["M9", 67.080, 163.080],
  ["M9", 67.080, 171.080],
  ["M9", 75.080, 163.080],
  ["M9", 75.080, 171.080],
  ["M9", 67.080, 211.080],
  ["M9", 67.080, 219.080],
  ["M9", 75.080, 211.080],
  ["M9", 75.080, 219.080],
  ["M9", 67.080, 267.080],
  ["M9", 67.080, 275.080],
  ["M9", 75.080, 267.080],
  ["M9", 75.080, 275.080],
  ["M9", 115.080, 11.080],
  ["M9", 115.080, 19.080],
  ["M9", 123.080, 11.080],
  ["M9", 123.080, 19.080],
  ["M9", 115.080, 67.080],
  ["M9", 115.080, 75.080],
  ["M9", 123.080, 67.080],
  ["M9", 123.080, 75.080],
  ["M9", 115.080, 115.080],
  ["M9", 115.080, 123.080],
  ["M9", 123.080, 115.080],
  ["M9", 123.080, 123.080],
  ["M9", 115.080, 163.080],
  ["M9", 115.080, 171.080],
  ["M9", 123.080, 163.080],
  ["M9", 123.080, 171.080],
  ["M9", 115.080, 211.080],
  ["M9", 115.080, 219.080],
  ["M9", 123.080, 211.080],
  ["M9", 123.080, 219.080],
  ["M9", 115.080, 267.080],
  ["M9", 115.080, 275.080],
  ["M9", 123.080, 267.080],
  ["M9", 123.080, 275.080],
  ["M9", 163.080, 11.080],
  ["M9", 163.080, 19.080],
  ["M9", 171.080, 11.080],
  ["M9", 171.080, 19.080],
  ["M9", 163.080, 67.080],
  ["M9", 163.080, 75.080],
  ["M9", 171.080, 67.080],
  ["M9", 171.080, 75.080],
  ["M9", 163.080, 115.080],
  ["M9", 163.080, 123.080],
  ["M9", 171.080, 115.080],
  ["M9", 171.080, 123.080],
  ["M9", 163.080, 163.080],
  ["M9", 163.080, 171.080],
  ["M9", 171.080, 163.080],
  ["M9", 171.080, 171.080],
  ["M9", 163.080, 211.080],
  ["M9", 163.080, 219.080],
  ["M9", 171.080, 211.080],
  ["M9", 171.080, 219.080],
  ["M9", 163.080, 267.080],
  ["M9", 163.080, 275.080],
  ["M9", 171.080, 267.080],
  ["M9", 171.080, 275.080],
  ["M9", 219.080, 11.080],
  ["M9", 219.080, 19.080],
  ["M9", 227.080, 11.080],
  ["M9", 227.080, 19.080],
  ["M9", 219.080, 67.080],
  ["M9", 219.080, 75.080],
  ["M9", 227.080, 67.080],
  ["M9", 227.080, 75.080],
  ["M9", 219.080, 115.080],
  ["M9", 219.080, 123.080],
  ["M9", 227.080, 115.080],
  ["M9", 227.080, 123.080],
  ["M9", 219.080, 163.080],
  ["M9", 219.080, 171.080],
  ["M9", 227.080, 163.080],
  ["M9", 227.080, 171.080],
  ["M9", 219.080, 211.080],
  ["M9", 219.080, 219.080],
  ["M9", 227.080, 211.080],
  ["M9", 227.080, 219.080],
  ["M9", 219.080, 267.080],
  ["M9", 219.080, 275.080],
  ["M9", 227.080, 267.080],
  ["M9", 227.080, 275.080],
  ["M9", 267.080, 11.080],
  ["M9", 267.080, 19.080],
  ["M9", 275.080, 11.080],
  ["M9", 275.080, 19.080],
  ["M9", 267.080, 67.080],
  ["M9", 267.080, 75.080],
  ["M9", 275.080, 67.080],
  ["M9", 275.080, 75.080],
  ["M9", 267.080, 115.080],
  ["M9", 267.080, 123.080],
  ["M9", 275.080, 115.080],
  ["M9", 275.080, 123.080],
  ["M9", 267.080, 163.080],
  ["M9", 267.080, 171.080],
  ["M9", 275.080, 163.080],
  ["M9", 275.080, 171.080],
  ["M9", 267.080, 211.080],
  ["M9", 267.080, 219.080],
  ["M9", 275.080, 211.080],
  ["M9", 275.080, 219.080],
  ["M9", 267.080, 267.080],
  ["M9", 267.080, 275.080],
  ["M9", 275.080, 267.080],
  ["M9", 275.080, 275.080],
  ["M9", 315.080, 11.080],
  ["M9", 315.080, 19.080],
  ["M9", 323.080, 11.080],
  ["M9", 323.080, 19.080],
  ["M9", 315.080, 67.080],
  ["M9", 315.080, 75.080],
  ["M9", 323.080, 67.080],
  ["M9", 323.080, 75.080],
  ["M9", 315.080, 115.080],
  ["M9", 315.080, 123.080],
  ["M9", 323.080, 115.080],
  ["M9", 323.080, 123.080],
  ["M9", 315.080, 163.080],
  ["M9", 315.080, 171.080],
  ["M9", 323.080, 163.080],
  ["M9", 323.080, 171.080],
  ["M9", 315.080, 211.080],
  ["M9", 315.080, 219.080],
  ["M9", 323.080, 211.080],
  ["M9", 323.080, 219.080],
  ["M9", 315.080, 267.080],
  ["M9", 315.080, 275.080],
  ["M9", 323.080, 267.080],
  ["M9", 323.080, 275.080],
  ["M9", 363.080, 11.080],
  ["M9", 363.080, 19.080],
  ["M9", 371.080, 11.080],
  ["M9", 371.080, 19.080],
  ["M9", 363.080, 67.080],
  ["M9", 363.080, 75.080],
  ["M9", 371.080, 67.080],
  ["M9", 371.080, 75.080],
  ["M9", 363.080, 115.080],
  ["M9", 363.080, 123.080],
  ["M9", 371.080, 115.080],
  ["M9", 371.080, 123.080],
  ["M9", 363.080, 163.080],
  ["M9", 363.080, 171.080],
  ["M9", 371.080, 163.080],
  ["M9", 371.080, 171.080],
  ["M9", 363.080, 211.080],
  ["M9", 363.080, 219.080],
  ["M9", 371.080, 211.080],
  ["M9", 371.080, 219.080],
  ["M9", 363.080, 267.080],
  ["M9", 363.080, 275.080],
  ["M9", 371.080, 267.080],
  ["M9", 371.080, 275.080],
  ["M9", 419.080, 11.080],
  ["M9", 419.080, 19.080],
  ["M9", 427.080, 11.080],
  ["M9", 427.080, 19.080],
  ["M9", 419.080, 67.080],
  ["M9", 419.080, 75.080],
  ["M9", 427.080, 67.080],
  ["M9", 427.080, 75.080],
  ["M9", 419.080, 115.080],
  ["M9", 419.080, 123.080],
  ["M9", 427.080, 115.080],
  ["M9", 427.080, 123.080],
  ["M9", 419.080, 163.080],
  ["M9", 419.080, 171.080],
  ["M9", 427.080, 163.080],
  ["M9", 427.080, 171.080],
  ["M9", 419.080, 211.080],
  ["M9", 419.080, 219.080],
  ["M9", 427.080, 211.080],
  ["M9", 427.080, 219.080],
  ["M9", 419.080, 267.080],
  ["M9", 419.080, 275.080],
  ["M9", 427.080, 267.080],
  ["M9", 427.080, 275.080],
  ["M9", 467.080, 11.080],
  ["M9", 467.080, 19.080],
  ["M9", 475.080, 11.080],
  ["M9", 475.080, 19.080],
  ["M9", 467.080, 67.080],
  ["M9", 467.080, 75.080],
  ["M9", 475.080, 67.080],
  ["M9", 475.080, 75.080],
  ["M9", 467.080, 115.080],
  ["M9", 467.080, 123.080],
  ["M9", 475.080, 115.080],
  ["M9", 475.080, 123.080],
  ["M9", 467.080, 163.080],
  ["M9", 467.080, 171.080],
  ["M9", 475.080, 163.080],
  ["M9", 475.080, 171.080],
  ["M9", 467.080, 211.080],
  ["M9", 467.080, 219.080],
  ["M9", 475.080, 211.080],
  ["M9", 475.080, 219.080],
  ["M9", 467.080, 267.080],
  ["M9", 467.080, 275.080],
  ["M9", 475.080, 267.080],
  ["M9", 475.080, 275.080],
  ["M9", 515.080, 11.080],
  ["M9", 515.080, 19.080],
  ["M9", 523.080, 11.080],
  ["M9", 523.080, 19.080],
  ["M9", 515.080, 67.080],
  ["M9", 515.080, 75.080],
  ["M9", 523.080, 67.080],
  ["M9", 523.080, 75.080],
  ["M9", 515.080, 115.080],
  ["M9", 515.080, 123.080],
  ["M9", 523.080, 115.080],
  ["M9", 523.080, 123.080],
  ["M9", 515.080, 163.080],
  ["M9", 515.080, 171.080],
  ["M9", 523.080, 163.080],
  ["M9", 523.080, 171.080],
  ["M9", 515.080, 211.080],
  ["M9", 515.080, 219.080],
  ["M9", 523.080, 211.080],
  ["M9", 523.080, 219.080],
  ["M9", 515.080, 267.080],
  ["M9", 515.080, 275.080],
  ["M9", 523.080, 267.080],
  ["M9", 523.080, 275.080],
  ["M9", 563.080, 11.080],
  ["M9", 563.080, 19.080],
  ["M9", 571.080, 11.080],
  ["M9", 571.080, 19.080],
  ["M9", 563.080, 67.080],
  ["M9", 563.080, 75.080],
  ["M9", 571.080, 67.080],
  ["M9", 571.080, 75.080],
  ["M9", 563.080, 115.080],
  ["M9", 563.080, 123.080],
  ["M9", 571.080, 115.080],
  ["M9", 571.080, 123.080],
  ["M9", 563.080, 163.080],
  ["M9", 563.080, 171.080],
  ["M9", 571.080, 163.080],
  ["M9", 571.080, 171.080],
  ["M9", 563.080, 211.080],
  ["M9", 563.080, 219.080],
  ["M9", 571.080, 211.080],
  ["M9", 571.080, 219.080],
  ["M9", 563.080, 267.080],
  ["M9", 563.080, 275.080],
  ["M9", 571.080, 267.080],
  ["M9", 571.080, 275.080],
]
