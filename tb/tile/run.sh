#!/bin/sh
# Builds and runs the tile testbench from the project root.
set -e
out=build/tile-rtl/sim
mkdir -p $out
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module tile_tb \
  -Mdir $out/obj tb/tile/tile_tb.sv tb/tile/icg_model.v rtl/msm_icg.sv rtl/tile_*.sv rtl/msm_tile.sv > $out/build.log
$out/obj/Vtile_tb +vectors=tests/cases/tile | tee $out/run.log | grep -E "BENCH|round"
tail -n 20 $out/run.log | grep -q "BENCH PASS"
