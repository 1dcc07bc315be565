#!/usr/bin/env bash
# Transfer cycles that the reset sweep hits, in Icarus.
# Usage: scripts/reset_sweep_cover.sh SOURCE_DIR PLUSARGS...
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 2 ]; then
    echo "RESET-SWEEP-COVER FAIL: usage: $0 SOURCE_DIR PLUSARGS..."
    exit 1
fi
source_dir=$1
shift
build_dir=${RESET_SWEEP_COVER_BUILD:-$root/build/reset_sweep_cover}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
log=$build_dir/reset_sweep_cover.log

for tool in iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "RESET-SWEEP-COVER FAIL: missing tool $tool"
        exit 1
    fi
done
for file in "$source_dir/tb/mser_tb.v" "$source_dir/tb/reset_sweep_monitor.v" "$source_dir/tb/reset_sweep_cover_tb.v" \
        "$cells/sky130_fd_sc_hd.v"; do
    if [ ! -f "$file" ]; then
        echo "RESET-SWEEP-COVER FAIL: missing $file"
        exit 1
    fi
done

mkdir -p "$build_dir"
rm -f "$log" "$build_dir/reset_sweep_cover.vvp"

# The clock gate cell comes from the kit's functional model.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_sweep_cover_tb -o "$build_dir/reset_sweep_cover.vvp" \
        "$source_dir/tb/mser_tb.v" "$source_dir/tb/reset_sweep_monitor.v" "$source_dir/tb/reset_sweep_cover_tb.v" \
        "$source_dir"/rtl/*.v "$root"/tb/sram/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; then
    echo "RESET-SWEEP-COVER FAIL: compile"
    exit 1
fi

# The bench reads its vectors relative to the project's root.
cd "$root"
timeout 1800 vvp -n "$build_dir/reset_sweep_cover.vvp" "$@" +period_ns=12.82 > "$log" 2>&1
status=$?
grep -E '^(COVER|reset sweep|BENCH|ERROR|FAIL)' "$log" | head -40

summary=$(grep -E '^COVER [0-9]+ resets, [0-9]+ needed cycles without a reset of some kind$' "$log")
if [ -z "$summary" ] || ! grep -q '^COVER needed: ' "$log"; then
    echo "RESET-SWEEP-COVER FAIL: the simulation did not reach its summary (vvp exit $status)"
    exit 1
fi
read -r _ resets _ missing _ <<< "$summary"
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
    echo "RESET-SWEEP-COVER FAIL: the bench run failed (vvp exit $status)"
    exit 1
fi
if [ "$resets" -eq 0 ] || [ "$missing" -ne 0 ]; then
    echo "RESET-SWEEP-COVER FAIL: $missing needed transfer cycles without a reset of some kind, $resets resets"
    exit 1
fi
echo "RESET-SWEEP-COVER PASS: $resets resets, every needed transfer cycle has a reset of each kind"
