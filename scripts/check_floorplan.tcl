# Holds a placed or routed mser database and the flow settings to the
# floorplan targets. Run from the project root with CHECK_DB set, and
# optionally UTIL_MIN and UTIL_MAX in percent.

source flow/macro_checks.tcl
source flow/scan_common.tcl

set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass { message } {
  puts "ok:   $message"
}

# Flow settings
# Plain assignments in flow/config.mk, NAME = value, without make functions
set settings {}
set config [open flow/config.mk]
while { [gets $config line] >= 0 } {
  if { [regexp {^(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*([^$]*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
close $config

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    fail "flow/config.mk sets no $name"
    return 0
  }
  return [dict get $settings $name]
}

set limits [open signoff/mser.limits.toml]
set top_layer ""
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> top_layer
close $limits

if { [setting MIN_ROUTING_LAYER] == "met1" && [setting MAX_ROUTING_LAYER] == $top_layer && $top_layer == "met5" } {
  pass "routing layers met1 to met5, as the limits' top_layer"
} else {
  fail "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], limits say $top_layer"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if { $min_layer != "NULL" && $max_layer != "NULL" && [$min_layer getName] == "met1" && [$max_layer getName] == "met5" } {
  pass "database routes on met1 to met5"
} else {
  fail "database routing layers are not met1 to met5"
}
# Core
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]
if { abs($core_width - [setting CORE_WIDTH]) < 0.01 && abs($core_height - [setting CORE_HEIGHT]) < 0.01 } {
  pass [format "core %.2f x %.2f um as in flow/config.mk" $core_width $core_height]
} else {
  fail [format "core %.2f x %.2f um, flow/config.mk says %s x %s" $core_width $core_height [setting CORE_WIDTH] [setting CORE_HEIGHT]]
}

# Utilization
# Cells and taps plus macros over the core; fill and decap are not counted.
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![regexp {__(fill|decap|fakediode)_} [$master getName]] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
  if { [string match *tapvpwrvgnd* [$master getName]] } {
    incr taps
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
set target [setting TARGET_UTILIZATION]
set util_min [expr { [info exists ::env(UTIL_MIN)] ? $::env(UTIL_MIN) : $target - 1 }]
set util_max [expr { [info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : $target + 1 }]
set summary [format "utilization %.1f %% (cells %.3f mm2, macros %.3f mm2, target %s %%, allowed %s to %s)" \
  $utilization [expr { $cell_area / 1e6 }] [expr { $macro_area / 1e6 }] $target $util_min $util_max]
if { $utilization >= $util_min && $utilization <= $util_max } {
  pass $summary
} else {
  fail $summary
}
if { $taps > 0 } {
  pass "$taps tap cells"
} else {
  fail "no tap cells"
}

# Macros
set channel [expr { round([setting MACRO_CHANNEL] * $dbu) }]
set row_step [expr { round([setting MACRO_ROW_STEP] * $dbu) }]
set top_offset [expr { round([setting MACRO_TOP_OFFSET] * $dbu) }]
set grid [$tech getManufacturingGrid]
set macros [find_sram_macros]
set orientations {u_img0 MX u_img1 MX u_sort0 MX u_sort1 MX u_hist R0 u_rec2 R0 u_rec3 R0 u_rec0 MX u_rec1 MX u_parent R0}
set boxes {}
if { [llength $macros] != 10 } {
  fail "[llength $macros] macros, not 10"
}
foreach inst $macros {
  set name [$inst getName]
  set wrapper [macro_wrapper $inst]
  set box [$inst getBBox]
  dict set boxes $wrapper $box
  set orient [$inst getOrient]
  if { $orient ni {R0 MX MY R180} } {
    fail "$name has orientation $orient"
  } elseif { ![dict exists $orientations $wrapper] || [dict get $orientations $wrapper] != $orient } {
    fail "$name is $orient, the floorplan wants [expr { [dict exists $orientations $wrapper] ? [dict get $orientations $wrapper] : {no such macro} }]"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name leaves the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "$name is off the manufacturing grid"
  }
  set top [expr { [$box yMax] % $row_step }]
  if { abs($top - $top_offset) > $grid } {
    fail [format "%s: top edge %.3f um above a multiple of %s um, not %s" $name \
      [expr { double($top) / $dbu }] [setting MACRO_ROW_STEP] [setting MACRO_TOP_OFFSET]]
  }
}

# Channels: macros overlap nowhere and keep MACRO_CHANNEL apart, and the
# channels between facing macros carry a soft blockage
set soft {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend soft [$blockage getBBox]
  }
}
set pairs 0
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr { max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]) }]
    set gap_y [expr { max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]) }]
    if { $gap_x < 0 && $gap_y < 0 } {
      fail "[$first getName] overlaps [$second getName]"
      continue
    }
    if { max($gap_x, $gap_y) < $channel } {
      fail [format "%s and %s are %.2f um apart" [$first getName] [$second getName] [expr { double(max($gap_x, $gap_y)) / $dbu }]]
    }
    if { max($gap_x, $gap_y) <= 3 * $channel / 2 && min($gap_x, $gap_y) < 0 } {
      incr pairs
      if { $gap_x > 0 } {
        set x0 [expr { min([$a xMax], [$b xMax]) }]
        set x1 [expr { max([$a xMin], [$b xMin]) }]
        set y0 [expr { max([$a yMin], [$b yMin]) }]
        set y1 [expr { min([$a yMax], [$b yMax]) }]
      } else {
        set x0 [expr { max([$a xMin], [$b xMin]) }]
        set x1 [expr { min([$a xMax], [$b xMax]) }]
        set y0 [expr { min([$a yMax], [$b yMax]) }]
        set y1 [expr { max([$a yMin], [$b yMin]) }]
      }
      set covered 0
      foreach box $soft {
        if { [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1 } {
          set covered 1
        }
      }
      if { !$covered } {
        fail "no soft blockage over the channel between [$first getName] and [$second getName]"
      }
    }
  }
}
pass "$pairs macro channels checked"

# Floorplan arrangement
proc left { wrapper } {
  global boxes
  return [[dict get $boxes $wrapper] xMin]
}

proc bottom { wrapper } {
  global boxes
  return [[dict get $boxes $wrapper] yMin]
}

if { [dict size $boxes] == 10 } {
  set before $failures
  set south_raise [expr { 2 * $row_step }]
  foreach wrapper {u_img0 u_img1 u_sort0 u_sort1} {
    set raise [expr { [bottom $wrapper] - [$core yMin] }]
    if { $raise < $south_raise || $raise >= $south_raise + $row_step } {
      fail [format "%s stands %.2f um above the core's south edge" $wrapper [expr { double($raise) / $dbu }]]
    }
  }
  if { !([left u_img0] < [left u_img1] && [left u_img1] < [left u_sort0] && [left u_sort0] < [left u_sort1]) } {
    fail "south row is not u_img0, u_img1, u_sort0, u_sort1 from west to east"
  }
  if { !([left u_hist] < [left u_rec2] && [left u_rec2] < [left u_rec3]) || [bottom u_hist] != [bottom u_rec2] } {
    fail "north row is not u_hist, u_rec2, u_rec3 from west to east"
  }
  if { [left u_rec0] != [left u_rec2] || [left u_rec1] != [left u_rec3] || [bottom u_rec0] != [bottom u_rec1]
       || [bottom u_rec0] >= [bottom u_rec2] } {
    fail "record macros do not form a 2x2 cluster with u_rec0 and u_rec1 below"
  }
  if { $failures == $before } {
    pass "macro arrangement"
  }
}

set blocked [blocked_macro_pins [setting MACRO_PIN_CLEARANCE]]
foreach line [lrange $blocked 0 9] {
  puts "      $line"
}
if { [llength $blocked] > 0 } {
  fail "[llength $blocked] macro pins have no open side"
} else {
  pass "every macro pin has an open side"
}

# Pin sides
set south_gap {}
foreach wrapper {u_img1 u_sort0} {
  if { [dict exists $boxes $wrapper] } {
    lappend south_gap [expr { $wrapper == "u_img1" ? [[dict get $boxes $wrapper] xMax] : [[dict get $boxes $wrapper] xMin] }]
  }
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  if { [string match pix_* $name] } {
    set ok [expr { [$box xMin] == [$die xMin] }]
  } elseif { [string match desc_* $name] } {
    set ok [expr { [$box xMax] == [$die xMax] }]
  } else {
    set ok [expr { [$box yMin] == [$die yMin] }]
    if { $ok && [llength $south_gap] == 2 } {
      set ok [expr { [$box xMin] > [lindex $south_gap 0] && [$box xMax] < [lindex $south_gap 1] }]
    }
  }
  if { !$ok } {
    fail "pin $name is on the wrong side or outside the south gap"
    incr misplaced
  }
}
if { !$misplaced } {
  pass "[llength [$block getBTerms]] pins on their sides"
}

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open
      if { $open <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { !$open } {
  pass "every supply pin on its net"
}

# The grid is connected, and each supply enters at strap ends on all four
# die edges
foreach name {VPWR VGND} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    fail "no supply net $name"
    continue
  }
  if { ![check_power_grid -net $name -floorplanning] } {
    fail "$name has unconnected shapes"
  }
  set sides {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box xMin] == [$die xMin] } { dict set sides west 1 }
        if { [$box xMax] == [$die xMax] } { dict set sides east 1 }
        if { [$box yMin] == [$die yMin] } { dict set sides south 1 }
        if { [$box yMax] == [$die yMax] } { dict set sides north 1 }
      }
    }
  }
  if { [dict size $sides] == 4 } {
    pass "$name connected, with pins on all four edges"
  } else {
    fail "$name has pins on [lsort [dict keys $sides]] only"
  }
}

# Scan
# Every flop is a scan flop. Once stitched, each chain runs from scan_in[k]
# to scan_out[k] on one clock, the last on pclk, and ends on no flop whose Q
# feeds only another flop's D.
set flops {}
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__e?df} $master] } {
    fail "[$inst getName] ($master) is not a scan flop"
  }
  set scan_in [$inst findITerm SCD]
  if { $scan_in != "NULL" } {
    dict set flops $inst 0
    if { [$scan_in getNet] != "NULL" } {
      set stitched 1
    }
  }
}
if { $stitched } {
  set chains [setting SCAN_CHAINS]
  for { set index 0 } { $index < $chains } { incr index } {
    set before $failures
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set roots {}
    set last "NULL"
    while { 1 } {
      set next "NULL"
      foreach sink [buffered_sinks $net] {
        if { [[$sink getMTerm] getName] == "SCD" } {
          set next [$sink getInst]
        }
      }
      if { $next == "NULL" } {
        break
      }
      if { [dict get $flops $next] } {
        fail "chain $index loops at [$next getName]"
        break
      }
      dict set flops $next 1
      dict set roots [clock_root [[$next findITerm CLK] getNet]] 1
      set last $next
      incr length
      set net [[$next findITerm Q] getNet]
    }
    set reaches_port [expr { "scan_out\[$index\]" in [buffered_ports $net] }]
    set clock [expr { $index == $chains - 1 ? "pclk" : "clk" }]
    if { !$reaches_port } {
      fail "chain $index does not reach scan_out\[$index\]"
    }
    if { [dict keys $roots] != [list $clock] } {
      fail "chain $index runs on [dict keys $roots], not $clock"
    }
    if { $last != "NULL" } {
      set functional {}
      foreach sink [buffered_sinks [[$last findITerm Q] getNet]] {
        if { [[$sink getMTerm] getName] != "SCD" } {
          lappend functional [[$sink getMTerm] getName]
        }
      }
      if { $functional == "D" } {
        fail "chain $index ends on [$last getName], whose Q feeds only a D"
      }
    }
    if { $failures == $before } {
      pass "chain $index: $length flops on [dict keys $roots]"
    }
  }
  set unchained [llength [lsearch -all [dict values $flops] 0]]
  if { $unchained } {
    fail "$unchained scan flops are on no chain"
  } else {
    pass "all [dict size $flops] scan flops on $chains chains"
  }
} else {
  puts "note: scan chains not stitched yet, [dict size $flops] scan flops"
}

if { $failures } {
  puts "check_floorplan: $failures failures in $::env(CHECK_DB)"
  exit 1
}
puts "check_floorplan: passed, $::env(CHECK_DB)"
