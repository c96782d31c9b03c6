#!/bin/sh
# Builds the block testbench with the top's simulation models and runs the
# named tests (all of them by default) from the project root.
set -e
out=${SIM_OUT:-build/top-rtl/sim}
mkdir -p $out
tests=${*:-"mode small-smoke workload cells grid backpressure quarter axi resets empty idle quarterload prolong_x pass_rate status_done axi_reset mask_cost"}
# The models are large and each test runs for seconds, so the C++ is built
# without optimization.
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j ${THREADS:-3}
  --output-split 20000 --output-split-cfuncs 20000 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0"
verilator $flags --top-module msm_tb -Mdir $out/obj \
  tb/msm_tb.sv tb/tile/icg_model.v tb/top/sram_model.v \
  rtl/msm_icg.sv rtl/msm_sram.sv rtl/top_*.sv rtl/msm_top.sv rtl/tile_*.sv rtl/msm_tile.sv > $out/build.log 2>&1
verilator $flags --top-module top_smoke -Mdir $out/smoke \
  tb/top/top_smoke.sv tb/tile/icg_model.v tb/top/sram_model.v \
  rtl/msm_icg.sv rtl/msm_sram.sv rtl/top_*.sv rtl/msm_top.sv rtl/tile_*.sv rtl/msm_tile.sv > $out/smoke.log 2>&1
status=0
for test in $tests; do
  if [ "$test" = small-smoke ]; then
    $out/smoke/Vtop_smoke > $out/small-smoke.log 2>&1 || true
    log=$out/small-smoke.log
  else
    $out/obj/Vmsm_tb +test=$test > $out/$test.log 2>&1 || true
    log=$out/$test.log
  fi
  if tail -n 5 $log | grep -q "BENCH PASS"; then
    echo "$test: pass"
  else
    echo "$test: FAIL"
    grep -E "BENCH FAIL|Error" $log | head -n 3
    status=1
  fi
done
exit $status
