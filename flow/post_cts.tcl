# After the tree: SRAM clocks join it, the SDC is read again with
# propagated clocks, and timing is repaired.

# Constraints with the built tree
# ORFS has dropped SDC_FILE by now, hence a variable of our own.
set ::clock_tree_built 1
source $::env(MSER_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks
# A leaf is a net that drives flop clock pins. Each SRAM pin goes on the
# leaf, among the few nearest, whose flops are clocked closest to the mean
# of its clock, so the macro stays inside the flops' skew.
proc clock_arrival { iterm } {
  set pin [sta::find_pin [$iterm getName /]]
  return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }]
}

proc is_flop_clock { iterm } {
  if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
    return 0
  }
  set pin [sta::find_pin [$iterm getName /]]
  return [expr { $pin != "NULL" && [get_property $pin is_register_clock] }]
}

proc clock_leaves { root } {
  set leaves {}
  set total 0.0
  set count 0
  set nets [list [list $root 1]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net ungated
    set nets [lrange $nets 1 end]
    set sum 0.0
    set flops 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_flop_clock $iterm] } {
        set arrival [clock_arrival $iterm]
        set sum [expr { $sum + $arrival }]
        incr flops
        continue
      }
      set output [lindex [lmap term [[$iterm getInst] getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }] 0]
      if { $output == "" || [$output getNet] == "NULL" } {
        continue
      }
      set through_buffer [regexp {__clkbuf_|__buf_} [[[$iterm getInst] getMaster] getName]]
      lappend nets [list [$output getNet] [expr { $ungated && $through_buffer }]]
    }
    set total [expr { $total + $sum }]
    incr count $flops
    if { $flops > 0 && $ungated } {
      lappend leaves [list $net [expr { $sum / $flops }]]
    }
  }
  return [list $leaves [expr { $count > 0 ? $total / $count : 0.0 }]]
}

proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Each SRAM clock pin gets a buffer of its own beside the leaf's driver, so
# the long wire and the macro's pin load that buffer and not the leaf, whose
# flops would otherwise see a slow clock edge.
proc add_clock_buffer { leaf iterm name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x [expr { $y + [ord::microns_to_dbu 2.72] }]
  $buffer setPlacementStatus PLACED
}

global sram_clock_pins
set candidates 8
set index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  set root_name [$root getName]
  if { ![info exists leaves_of($root_name)] } {
    set leaves_of($root_name) [clock_leaves $root]
  }
  lassign $leaves_of($root_name) leaves target
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set nearby {}
  foreach leaf $leaves {
    lassign $leaf net arrival
    set location [driver_location $net]
    if { $location == {} } {
      continue
    }
    lassign $location x y
    lappend nearby [list $net [expr { abs($arrival - $target) }] [expr { abs($x - $pin_x) + abs($y - $pin_y) }]]
  }
  set best $root
  if { [llength $nearby] > 0 } {
    set nearby [lrange [lsort -integer -index 2 $nearby] 0 [expr { $candidates - 1 }]]
    set best [lindex [lsort -real -index 1 $nearby] 0 0]
  }
  add_clock_buffer $best $iterm sram_clock_buffer_[incr index]
}
utl::info FLW 3402 "[llength $sram_clock_pins] SRAM clock pins joined to the register tree."

# The SDC is read again because port budgets count from the mean arrival,
# which now includes the SRAMs.
source $::env(MSER_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_timing_helper
source [file join [file dirname [info script]] tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Supplies for the new cells
global_connect
