#!/usr/bin/env bash
# Four-state reset check in Icarus, on the RTL and the netlists (env TILE_NETLIST, TILE_FINAL, TOP_FINAL, CELLS, OUT)
set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/reset}
tile_netlist=${TILE_NETLIST:-build/msm_tile/synth.v}
tile_final=${TILE_FINAL:-build/msm_tile/final.v}
top_final=${TOP_FINAL:-build/msm_top/final.v}
cells=${CELLS:-build/checks/asap7_cells.v}
mkdir -p "$out"

rtl_files() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
tile_rtl=$(rtl_files designs/msm_tile.json)
top_rtl=$(for file in $(rtl_files design.json); do
    case $file in rtl/msm_tile.sv | rtl/tile_*) ;; *) echo "$file" ;; esac
done)
models="tb/tile/icg_model.v tb/top/sram_model.v"
empty=$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v

passed=0
failed=0

# $1 name, $2 bench top, $3 plusargs, the rest the sources
run() {
    local name=$1 top=$2 plusargs=$3
    shift 3
    local log=$out/$name
    local start=$SECONDS
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "reset_check: $name: FAIL, missing file $file"
            failed=$((failed + 1))
            return
        fi
    done
    if ! iverilog -g2012 -o "$log.vvp" -s "$top" "$@" > "$log.compile.log" 2>&1; then
        echo "reset_check: $name: FAIL, Icarus did not compile it, see $log.compile.log"
        grep -E ": error:" "$log.compile.log" | sed -E 's/: error: (.*)/: \1/' | sort -u | head -n 30 \
            | sed 's/^/reset_check:   /'
        failed=$((failed + 1))
        return
    fi
    vvp -n "$log.vvp" $plusargs > "$log.log" 2>&1
    grep -E "^reset_(top|tile):" "$log.log" | head -n 8 | sed 's/^/reset_check:   /'
    if tail -n 2 "$log.log" | grep -qx "RESET PASS"; then
        echo "reset_check: $name: PASS in $((SECONDS - start)) s"
        passed=$((passed + 1))
    else
        echo "reset_check: $name: FAIL, see $log.log"
        failed=$((failed + 1))
    fi
}

# Cell models from the kit's Liberty
if [ ! -f "$cells" ]; then
    OUT=$cells yosys -q -c scripts/cell_models.tcl || echo "reset_check: cell models not written"
fi

# Tile alone, enabled and with tile_en at 0
for enable in on off; do
    flags=$([ $enable = off ] && echo "+tile_off")
    run tile-rtl-$enable reset_tile_tb "+scan_defined $flags" tb/reset/reset_tile_tb.sv $models $tile_rtl
    run tile-netlist-$enable reset_tile_tb "$flags" tb/reset/reset_tile_tb.sv $models "$cells" "$empty" \
        "$tile_netlist"
done

# Top with the tile's RTL, and with the tile's netlist in each tile
run top-rtl reset_top_tb "+scan_defined" tb/reset/reset_top_tb.sv $models $(rtl_files design.json)
run top-tile-netlist reset_top_tb "+scan_defined" tb/reset/reset_top_tb.sv $models $top_rtl "$cells" \
    "$empty" "$tile_netlist"

# Final layouts of both levels
run tile-final reset_tile_tb "" tb/reset/reset_tile_tb.sv $models "$cells" "$empty" "$tile_final"
run top-final reset_top_tb "" tb/reset/reset_top_tb.sv $models "$cells" "$empty" "$tile_final" "$top_final"

echo "reset_check: $passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
    echo "reset_check: FAIL"
    exit 1
fi
echo "reset_check: PASS"
