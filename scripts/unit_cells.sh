#!/usr/bin/env bash
# Cells and flops of each unit, synthesized with the unit boundaries kept.
# Usage: scripts/unit_cells.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
build_dir=${UNIT_CELLS_BUILD:-$root/build/unit_cells}
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
platform_dir=$FLOW_HOME/platforms/sky130hd

mkdir -p "$build_dir"
rm -f "$build_dir"/stat.json "$build_dir"/stat.txt "$build_dir"/unit_cells.txt

rtl_files=("$rtl_dir"/*.v)
sram_libs=(
    "$sram_dir/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"
    "$sram_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
    "$sram_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
)

# Cells that the flow keeps out of synthesis
dont_use="-dont_use sky130_fd_sc_hd__edfxtp_1 -dont_use sky130_fd_sc_hd__edfxbp_1"
dont_use+=" -dont_use sky130_fd_sc_hd__probe*_p_8 -dont_use sky130_fd_sc_hd__lpflow_*"

printf 'set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 5\n' > "$build_dir/abc.constr"

# The units, the wrappers and the top keep their boundaries. The helpers of
# flood and stability (bitmap rows, first-one trees, issue selects) are
# flattened into their parents, because on their own they would lose the
# logic sharing that the flat flow gets.
cat > "$build_dir/unit_cells.ys" <<EOF
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib ${sram_libs[*]}
read_slang -j 1 -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top mser ${rtl_files[*]}
hierarchy -check -top mser

setattr -mod -set keep_hierarchy 1 mser_loader* mser_bucket_sort* mser_flood\$* mser_stability* mser_ellipse* mser_desc_queue* mser_regs*
setattr -mod -set keep_hierarchy 1 mser_sram_* mser_clock_gate* mser_sync* mser_reset_sync*
flatten
opt_clean -purge

synth -top mser -run :fine -noabc
synth -top mser -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

techmap -map $platform_dir/cells_latch_hd.v
dfflibmap -liberty $cell_lib $dont_use
opt
setundef -zero
abc -script $FLOW_HOME/scripts/abc_area.script -liberty $cell_lib $dont_use -constr $build_dir/abc.constr -D 12820
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

tee -o $build_dir/stat.txt stat -liberty $cell_lib -top mser
tee -q -o $build_dir/stat.json stat -json -top mser
EOF

if ! TMPDIR=/tmp timeout 1800 yosys -q -l "$build_dir/yosys.log" -s "$build_dir/unit_cells.ys" > /dev/null; then
    echo "UNIT CELLS FAIL: yosys, see $build_dir/yosys.log"
    exit 1
fi

python3 -B "$root/scripts/unit_cells.py" "$build_dir/stat.json" | tee "$build_dir/unit_cells.txt"
exit "${PIPESTATUS[0]}"
