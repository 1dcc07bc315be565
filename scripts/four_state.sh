#!/usr/bin/env bash
# Four-state simulation of mser in Icarus. Usage: scripts/four_state.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
build_dir=${FOUR_STATE_BUILD:-$root/build/four_state}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
log=$build_dir/four_state.log

mkdir -p "$build_dir"
rm -f "$log"

# The clock gate cell comes from the kit's functional model.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s four_state_tb -o "$build_dir/four_state.vvp" \
        "$root/tb/four_state_tb.v" "$rtl_dir"/*.v "$root"/tb/sram/*.v \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; then
    echo "FOUR-STATE FAIL: compile"
    exit 1
fi

timeout 120 vvp -n "$build_dir/four_state.vvp" > "$log" 2>&1
status=$?
grep -v '^VCD\|^\$finish\|finish called' "$log"

control=$(grep '^FOUR-STATE CONTROL' "$log")
data=$(grep '^FOUR-STATE DATA' "$log")
if [ "$status" -ne 0 ] || ! grep -q '^FOUR-STATE END' "$log" || [ -z "$control" ] || [ -z "$data" ]; then
    echo "FOUR-STATE FAIL: the simulation did not reach its end (vvp exit $status)"
    exit 1
fi

read -r _ _ _ outputs _ clk_cycles _ pclk_cycles _ control_x <<< "$control"
read -r _ _ _ beats _ reads _ data_x <<< "$data"
echo "four-state: $outputs outputs checked, $((clk_cycles + pclk_cycles)) cycles checked" \
     "($clk_cycles clk, $pclk_cycles pclk), X found: $control_x"
echo "four-state data: $beats descriptor beats and $reads APB reads checked, X found: $data_x"

if [ "$control_x" -ne 0 ] || [ "$data_x" -ne 0 ]; then
    echo "FOUR-STATE FAIL"
    exit 1
fi
echo "FOUR-STATE PASS"
