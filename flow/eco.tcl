# Timing and slew ECO on the routed database, with signoff's parasitics
#
# Repair works on the extraction that signoff times, so its last misses are
# mended on the routed layout: only new and resized cells are placed, the
# nets they touch are routed again, and every other wire stays.

foreach name {ECO_IN ECO_OUT ECO_SPEF_DIR ECO_REPORTS SRAM_VIEWS MSER_FLOW_SDC MSER_FUNC_SDC} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 3601 "$name is not set."
  }
}
set reports $::env(ECO_REPORTS)
file mkdir $reports

# Corners
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [lsort [glob -directory $::env(SRAM_VIEWS) *.lib]]
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $sram_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# Design, constraints and signoff's parasitics
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(MSER_FLOW_SDC)
source [file join [file dirname [info script]] set_rc.tcl]
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
set_dont_use [list {*}$::env(DONT_USE_CELLS)]

proc report_state { stage } {
  global reports
  utl::info FLW 3602 "$stage"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${stage}_electrical.rpt
  set misses [llength [regexp -all -inline {VIOLATED} [read [set file [open $reports/eco_${stage}_electrical.rpt]]]]]
  close $file
  utl::info FLW 3604 "$stage: $misses slew, capacitance and fanout misses"
}
report_state "start"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/eco_start_setup.rpt

# Cells before repair
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Repair
# Slew and capacitance first, then setup and hold at a small margin, since
# the parasitics are signoff's own. On run full-4 an ECO that could also
# remove and clone buffers read -0.09 ns on the old wires and -0.88 ns once
# routed again: a nor2_8 left to drive 172 fF alone. On run full-5 a
# split-load buf_1 from the same repair drove 150 fF at 2.65 ns of slew
# once routed. Setup repair therefore only sizes gates.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_buffering
repair_timing -hold -hold_margin 0.05
report_state "repaired"

# Placement
# Resized cells rarely fit between locked neighbours (full-4: cells moved
# up to 216 um), so the legalizer may shift neighbours too.
set locations_before [dict create]
foreach inst [$block getInsts] {
  dict set locations_before [$inst getName] [$inst getLocation]
}
source [file join [file dirname [info script]] tie_padding.tcl]
detailed_placement
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]
       || ![dict exists $locations_before $name] || [dict get $locations_before $name] ne [$inst getLocation] } {
    lappend changed $inst
  }
}

# Wires of the touched nets
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 3603 "[llength $changed] cells added, resized or moved, [dict size $nets] nets to route again."
global_connect
global_route -end_incremental

# Routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.log

filler_placement [list {*}$::env(FILL_CELLS)]
global_connect
check_placement -verbose

# Figures on estimated parasitics for the rerouted nets
report_state "routed"
write_db $::env(ECO_OUT)
