# Scan stitching by location, after global placement without pins
#
# Chains 0 to 6 take the flops on clk, split into vertical strips of equal
# count, and chain 7 takes those on pclk. Each chain runs up the west half of
# its strip and back down the east half, so that it starts and ends near the
# south pins. A flop whose Q feeds only the D of one flop on the same clock
# (a synchronizer's first stage, for instance) is kept directly ahead of
# that flop, so no chain ends on it and its Q gains no outside load.

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_common.tcl]

# Scan flops by clock
set domain {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  if { [[$inst getMaster] getName] in {sky130_fd_sc_hd__sdfrtn_1 sky130_fd_sc_hd__sdfbbn_1 sky130_fd_sc_hd__sdfbbn_2} } {
    utl::error FLW 3201 "[$inst getName] is clocked on the falling edge, and the chains have no lockup latches."
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { $root ni {clk pclk} } {
    utl::error FLW 3202 "[$inst getName] is clocked from '$root', neither clk nor pclk."
  }
  dict set domain $inst $root
}

# Segments
set next {}
set has_previous {}
dict for {inst root} $domain {
  set q [[$inst findITerm Q] getNet]
  set q_n [$inst findITerm Q_N]
  if { $q == "NULL" || ($q_n != "NULL" && [$q_n getNet] != "NULL") || [llength [$q getBTerms]] > 0 } {
    continue
  }
  set sinks [sink_iterms $q]
  if { [llength $sinks] != 1 } {
    continue
  }
  set sink [lindex $sinks 0]
  set load [$sink getInst]
  if { [[$sink getMTerm] getName] == "D" && [dict exists $domain $load] && [dict get $domain $load] == $root
       && $load != $inst && ![dict exists $has_previous $load] } {
    dict set next $inst $load
    dict set has_previous $load 1
  }
}

# Each segment starts at a flop without a predecessor. Flops left over sit
# on a ring of single loads, which is opened at any of its flops.
proc segment_from { first } {
  upvar next next visited visited
  set segment {}
  set flop $first
  while { 1 } {
    lappend segment $flop
    dict set visited $flop 1
    if { ![dict exists $next $flop] || [dict exists $visited [dict get $next $flop]] } {
      return $segment
    }
    set flop [dict get $next $flop]
  }
}

set segments {clk {} pclk {}}
set visited {}
dict for {inst root} $domain {
  if { ![dict exists $has_previous $inst] } {
    dict lappend segments $root [segment_from $inst]
  }
}
dict for {inst root} $domain {
  if { ![dict exists $visited $inst] } {
    dict lappend segments $root [segment_from $inst]
  }
}

# Order
# Segments are placed by their first flop. A strip's west half is taken
# bottom to top and its east half top to bottom.
proc segment_x { segment } {
  return [lindex [[lindex $segment 0] getLocation] 0]
}

proc segment_y { segment } {
  return [lindex [[lindex $segment 0] getLocation] 1]
}

proc u_order { segments } {
  set by_x [lsort -command { apply { {a b} { expr { [segment_x $a] - [segment_x $b] } } } } $segments]
  set half [expr { [llength $by_x] / 2 }]
  set up [lsort -command { apply { {a b} { expr { [segment_y $a] - [segment_y $b] } } } } [lrange $by_x 0 [expr { $half - 1 }]]]
  set down [lsort -command { apply { {a b} { expr { [segment_y $b] - [segment_y $a] } } } } [lrange $by_x $half end]]
  return [concat $up $down]
}

proc flop_count { segments } {
  set count 0
  foreach segment $segments {
    incr count [llength $segment]
  }
  return $count
}

set core_chains [expr { $::env(SCAN_CHAINS) - 1 }]
set by_x [lsort -command { apply { {a b} { expr { [segment_x $a] - [segment_x $b] } } } } [dict get $segments clk]]
set total [flop_count $by_x]
set chains {}
set strip {}
set taken 0
foreach segment $by_x {
  lappend strip $segment
  incr taken [llength $segment]
  if { $taken >= ([llength $chains] + 1) * $total / double($core_chains) && [llength $chains] < $core_chains - 1 } {
    lappend chains [u_order $strip]
    set strip {}
  }
}
lappend chains [u_order $strip]
lappend chains [u_order [dict get $segments pclk]]

# Stitch
set scan_buffer [$db findMaster sky130_fd_sc_hd__buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  if { [llength $chain] == 0 } {
    utl::error FLW 3204 "Scan chain $index has no flops."
  }

  set previous $scan_in
  set length 0
  foreach segment $chain {
    foreach flop $segment {
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
      incr length
    }
  }

  # The RTL ties scan_out low: drop its driver, and any cell left without
  # loads behind it, and drive the port from the last flop.
  foreach iterm [$scan_out getITerms] {
    if { [$iterm isOutputSignal] } {
      set dead [$iterm getInst]
      $iterm disconnect
      while { $dead != "NULL" } {
        set inputs {}
        set loaded 0
        foreach pin [$dead getITerms] {
          set net [$pin getNet]
          if { $net == "NULL" || [$net isSpecial] } {
            continue
          }
          if { [$pin isOutputSignal] } {
            set loaded [expr { $loaded || [llength [sink_iterms $net]] + [llength [$net getBTerms]] > 0 }]
          } else {
            lappend inputs $net
          }
        }
        if { $loaded } {
          break
        }
        foreach pin [$dead getITerms] {
          set net [$pin getNet]
          if { $net != "NULL" && ![$net isSpecial] && [$pin isOutputSignal] } {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $dead
        set dead "NULL"
        foreach net $inputs {
          if { [llength [sink_iterms $net]] == 0 && [llength [$net getBTerms]] == 0 } {
            foreach pin [$net getITerms] {
              if { [$pin isOutputSignal] } {
                set dead [$pin getInst]
              }
            }
          }
        }
      }
    }
  }
  set last [lindex $chain end end]
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $scan_out
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts $report "chain $index clock [dict get $domain $last] flops $length first [[lindex $chain 0 0] getName] last [$last getName]"
  utl::info FLW 3205 "Scan chain $index: $length flops on [dict get $domain $last]."
  incr index
}
close $report

global_connect
