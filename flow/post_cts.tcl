# After the tree: SRAM clocks join it, the SDC is read again with
# propagated clocks, and timing is repaired.

# SRAM clocks
# Each pin goes on the leaf net of its own clock's tree whose buffer is
# nearest, so the macro sees about the latency of its neighbouring flops.
proc tree_leaves { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {__clkbuf_|__buf_} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] != "NULL" } {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        set drives_sinks 1
      }
    }
    if { $drives_sinks } {
      lappend leaves $net
    }
  }
  if { [llength $leaves] == 0 } {
    return [list $root]
  }
  return $leaves
}

proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

global sram_clock_pins
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set best $root
  set best_distance inf
  foreach leaf [tree_leaves $root] {
    set location [driver_location $leaf]
    if { $location == {} } {
      continue
    }
    lassign $location x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
}
utl::info FLW 3402 "[llength $sram_clock_pins] SRAM clock pins joined to the register tree."

# Constraints with the built tree
# ORFS has dropped SDC_FILE by now, hence a variable of our own.
set ::clock_tree_built 1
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
