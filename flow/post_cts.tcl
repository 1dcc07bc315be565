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

# Balancing
# The tree builder clocks the flops behind the 40 clock gates up to 0.65 ns
# early, and SRAM pins far from their leaf come in late (runs/cts-skew.rst).
# Each gate, and each SRAM clock buffer, is moved to the tree net nearby
# whose arrival plus the sink's own delay comes closest to the mean arrival
# of the ungated flops. A move that does not bring the sink closer is undone.
proc pin_arrival { pin } {
  return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Mean arrival at the flop clock pins below a net, through buffers only
proc flops_below { net } {
  set sum 0.0
  set count 0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_flop_clock $iterm] } {
        set sum [expr { $sum + [clock_arrival $iterm] }]
        incr count
      } elseif { [regexp {__clkbuf_|__buf_} [[[$iterm getInst] getMaster] getName]] } {
        set output [output_iterm [$iterm getInst]]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $sum $count]
}

# Buffer-driven nets of the ungated tree, with their driver's arrival
proc tree_nets { root } {
  set found {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && ![string match sram_clock_buffer_* [[$driver getInst] getName]] } {
      lassign [[$driver getInst] getLocation] x y
      lappend found [list $net [clock_arrival $driver] $x $y]
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [regexp {__clkbuf_|__buf_} [[[$iterm getInst] getMaster] getName]]
           && ![string match sram_clock_buffer_* [[$iterm getInst] getName]] } {
        set output [output_iterm [$iterm getInst]]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set clk_root [[[ord::get_db_block] findBTerm clk] getNet]
set block [ord::get_db_block]

# Sinks: the SRAM clock buffers and the clock gates, each with the pin that
# joins it to the tree
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sram_clock_buffer_* [$inst getName]] } {
    lappend sinks [list $inst [$inst findITerm A] sram]
  } elseif { [string match *__dlclkp_* $master] || [string match *__sdlclkp_* $master] } {
    lappend sinks [list $inst [$inst findITerm CLK] gate]
  }
}

proc sink_arrival { inst kind } {
  set output [output_iterm $inst]
  if { $kind == "sram" } {
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        return [clock_arrival $iterm]
      }
    }
  }
  lassign [flops_below [$output getNet]] sum count
  return [expr { $count > 0 ? $sum / $count : [clock_arrival $output] }]
}

# A gate that no nearby net can delay enough gets clock buffers in series
# in front of it, one a pass.
proc delay_gate { inst input index } {
  set block [ord::get_db_block]
  set name gate_delay_buffer_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set source [$input getNet]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $input disconnect
  $input connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x [expr { $y + [ord::microns_to_dbu 2.72] }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc undelay_gate { input buffer } {
  set net [$input getNet]
  set source [[$buffer findITerm A] getNet]
  $input disconnect
  $input connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc move_sink { inst input kind net } {
  $input disconnect
  $input connect $net
  if { $kind == "sram" } {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $inst setLocation $x [expr { $y + [ord::microns_to_dbu 2.72] }]
  }
}

set radius [ord::microns_to_dbu 300]
set delay_index 0
for { set pass 1 } { $pass <= 5 } { incr pass } {
  estimate_parasitics -placement
  set tree [tree_nets $clk_root]
  set ungated_sum 0.0
  set ungated_count 0
  foreach entry $tree {
    foreach iterm [[lindex $entry 0] getITerms] {
      if { [$iterm isInputSignal] && [is_flop_clock $iterm] } {
        set ungated_sum [expr { $ungated_sum + [clock_arrival $iterm] }]
        incr ungated_count
      }
    }
  }
  set target [expr { $ungated_sum / $ungated_count }]

  # Every sink that a nearby net would bring closer moves at once
  set moves {}
  foreach sink $sinks {
    lassign $sink inst input kind
    set source [$input getNet]
    if { $source == "NULL" || [get_property [sta::find_pin [$input getName /]] clocks] == "" } {
      continue
    }
    set error [expr { [sink_arrival $inst $kind] - $target }]
    set wanted [expr { [clock_arrival [$source getFirstOutput]] - $error }]
    lassign [$inst getLocation] sink_x sink_y
    set best {}
    foreach entry $tree {
      lassign $entry net net_arrival x y
      if { $net == $source || abs($x - $sink_x) + abs($y - $sink_y) > $radius } {
        continue
      }
      set miss [expr { abs($net_arrival - $wanted) }]
      if { $best == {} || $miss < [lindex $best 1] } {
        set best [list $net $miss]
      }
    }
    if { $best != {} && [lindex $best 1] < abs($error) - 0.03 } {
      lappend moves [list $sink $source $error {}]
      move_sink $inst $input $kind [lindex $best 0]
    } elseif { $kind == "gate" && $error < -0.12 } {
      lappend moves [list $sink $source $error [delay_gate $inst $input [incr delay_index]]]
    }
  }

  # Moves that made a sink worse are undone
  estimate_parasitics -placement
  set undone 0
  foreach move $moves {
    lassign $move sink source error buffer
    lassign $sink inst input kind
    set new_error [expr { [sink_arrival $inst $kind] - $target }]
    if { abs($new_error) >= abs($error) } {
      if { $buffer != {} } {
        undelay_gate $input $buffer
      } else {
        move_sink $inst $input $kind $source
      }
      incr undone
    }
  }
  utl::info FLW 3403 [format "Balancing pass %d: %d of %d sinks moved, %d undone, mean %.3f ns." \
    $pass [llength $moves] [llength $sinks] $undone $target]
  if { [llength $moves] == $undone } {
    break
  }
}
estimate_parasitics -placement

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
