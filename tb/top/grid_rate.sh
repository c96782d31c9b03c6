#!/bin/sh
# Builds the block testbench with the grid engine's read-phase counters bound in and runs test=gridrate
set -e
out=${SIM_OUT:-build/grid-probe}
mkdir -p $out
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j ${THREADS:-3} \
  --output-split 20000 --output-split-cfuncs 20000 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
  --top-module msm_tb -Mdir $out/obj tb/msm_tb.sv tb/top/grid_probe.sv tb/tile/icg_model.v tb/top/sram_model.v \
  rtl/msm_icg.sv rtl/msm_sram.sv rtl/top_*.sv rtl/msm_top.sv rtl/tile_*.sv rtl/msm_tile.sv > $out/build.log 2>&1
$out/obj/Vmsm_tb +test=gridrate > $out/gridrate.log 2>&1 || true
grep -E "^(probe|grid rate|RATE)" $out/gridrate.log
tail -n 5 $out/gridrate.log | grep -q "BENCH PASS"
