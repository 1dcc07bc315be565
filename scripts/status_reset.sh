#!/usr/bin/env bash
# STATUS events across a core reset, in Icarus. Usage: scripts/status_reset.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
build_dir=${STATUS_RESET_BUILD:-$root/build/status_reset}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
log=$build_dir/status_reset.log

for tool in iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "STATUS-RESET FAIL: missing tool $tool"
        exit 1
    fi
done
if [ ! -f "$cells/sky130_fd_sc_hd.v" ]; then
    echo "STATUS-RESET FAIL: missing cell models in $cells"
    exit 1
fi

mkdir -p "$build_dir"
rm -f "$log" "$build_dir/status_reset.vvp"

# The clock gate cell comes from the kit's functional model.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s status_reset_tb -o "$build_dir/status_reset.vvp" \
        "$root/tb/status_reset_tb.v" "$rtl_dir"/*.v "$root"/tb/sram/*.v \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; then
    echo "STATUS-RESET FAIL: compile"
    exit 1
fi

timeout 300 vvp -n "$build_dir/status_reset.vvp" > "$log" 2>&1
status=$?
if [ ! -s "$log" ]; then
    echo "STATUS-RESET FAIL: no simulation output (vvp exit $status)"
    exit 1
fi
grep -v '^VCD\|^\$finish\|finish called' "$log"

summary=$(grep '^status_reset: [0-9]* passed' "$log")
if [ -z "$summary" ]; then
    echo "STATUS-RESET FAIL: the simulation did not reach its summary (vvp exit $status)"
    exit 1
fi
if [ "$status" -ne 0 ] || grep -q '^FAIL' "$log"; then
    echo "STATUS-RESET FAIL"
    exit 1
fi
echo "STATUS-RESET PASS"
