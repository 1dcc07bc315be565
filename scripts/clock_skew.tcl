# Clock insertion delay and skew at one corner, run from the project root

set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc give_up { message } {
  puts "FAIL: $message"
  exit 1
}

# Inputs
foreach name {CHECK_DB CHECK_CORNER SRAM_VIEWS} {
  if { ![info exists ::env($name)] } {
    give_up "$name is not set"
  }
}
set db_file $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set spef_file ""
if { [info exists ::env(CHECK_SPEF)] } {
  set spef_file $::env(CHECK_SPEF)
}
set limit_ps 300
if { [info exists ::env(SKEW_LIMIT_PS)] } {
  set limit_ps $::env(SKEW_LIMIT_PS)
}
if { ![string is double -strict $limit_ps] || $limit_ps <= 0 } {
  give_up "SKEW_LIMIT_PS is '$limit_ps', not a positive number"
}
set schedule_file flow/clock_offsets.txt
if { [info exists ::env(CHECK_SCHEDULE)] } {
  set schedule_file $::env(CHECK_SCHEDULE)
}
set sdc_file constraints/mser_func.sdc
set arrival_file ""
if { [info exists ::env(CHECK_ARRIVAL_FILE)] } {
  set arrival_file $::env(CHECK_ARRIVAL_FILE)
  file delete $arrival_file
}
if { [info exists ::env(CHECK_SDC)] } {
  set sdc_file $::env(CHECK_SDC)
}

set corner_libs {
  slow sky130_fd_sc_hd__ss_100C_1v60
  fast sky130_fd_sc_hd__ff_n40C_1v95
}
if { ![dict exists $corner_libs $corner] } {
  give_up "CHECK_CORNER is '$corner', not one of [dict keys $corner_libs]"
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner].lib
set sram_libs [lsort [glob -nocomplain -directory $::env(SRAM_VIEWS) *.lib]]
if { [llength $sram_libs] == 0 } {
  give_up "no SRAM Liberty in $::env(SRAM_VIEWS)"
}
foreach file [concat [list $db_file $cell_lib $sdc_file $schedule_file] $sram_libs] {
  if { ![file readable $file] } {
    give_up "cannot read $file"
  }
}
if { $spef_file != "" && ![file readable $spef_file] } {
  give_up "cannot read $spef_file"
}

# Design
# The SRAMs have a typical view only, which every corner shares.
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $db_file

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict incr macro_masters [[$inst getMaster] getName]
  }
}
dict for {master count} $macro_masters {
  if { [llength [get_lib_cells -quiet */$master]] == 0 } {
    give_up "no Liberty view of $master ($count instances)"
  }
}

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
if { $spef_file != "" } {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

foreach name {clk pclk} {
  if { [llength [get_clocks -quiet $name]] == 0 } {
    give_up "$sdc_file defines no clock $name"
  }
}
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    give_up "clock [get_name $clock] is ideal after $sdc_file"
  }
}

# Active edge
# A register samples on the clock edge of its setup checks. The SRAMs launch
# read data on the falling edge, so their clock-to-output arcs would mislead.
proc active_edge { pin } {
  global edge_of_port
  set port [$pin liberty_port]
  if { [info exists edge_of_port($port)] } {
    return $edge_of_port($port)
  }
  set found ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] == "setup" } {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  set edge_of_port($port) $found
  return $found
}

# Arrivals
# The SDC derates early and late delays by the same fraction, so the midpoint
# of the early and late arrival is the arrival without derates. A pin without
# a clock can still show an arrival from an unclocked input, hence the test on
# its clocks first.
set register_pins [get_pins -hierarchical * -filter "is_register_clock==1"]
set gate_pins [get_pins -hierarchical * -filter "is_clock==1 && is_register_clock==0"]

set unclocked {}
set arrivals {}
foreach {group pins} [list register $register_pins gate $gate_pins] {
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if { [llength $clocks] > 1 } {
      fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
      continue
    }
    set edge [active_edge $pin]
    if { $edge == "" } {
      fail "[get_full_name $pin] has no setup check to give its active edge"
      continue
    }
    # An edge that never arrives reads as INF, which Tcl takes for a number.
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if { ![string is double -strict $early] || ![string is double -strict $late]
         || abs($early) > 1e6 || abs($late) > 1e6 } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set clock [lindex $clocks 0]
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    set latency [expr { ($early + $late) / 2.0 - $edge_time }]
    set kind $group
    if { $group == "register" } {
      set kind flop
      if { [dict exists $macro_masters [get_property [$pin instance] ref_name]] } {
        set kind sram
      }
    }
    dict lappend arrivals [list [get_name $clock] $group] [list $latency [get_full_name $pin] $kind]
  }
}

puts "Database $db_file, corner $corner, parasitics $parasitics"

# Scheduled pins
# A clock pin that the flow offsets on purpose is taken out of the skew and
# held to its own window, counted from the mean of its clock's other
# registers, at the slow corner.
set schedule {}
set handle [open $schedule_file]
set line_number 0
foreach line [split [read $handle] "\n"] {
  incr line_number
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  if { ![regexp {^\s*(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S.*)$} $line -> pin clock low high reason]
       || ![string is double -strict $low] || ![string is double -strict $high] || $low > $high } {
    give_up "$schedule_file line $line_number is not 'pin clock min_ns max_ns reason': $line"
  }
  dict set schedule $pin [list $clock $low $high $reason]
}
close $handle

set scheduled {}
dict for {pin entry} $schedule {
  lassign $entry clock low high reason
  set key [list $clock register]
  set found [lsearch -exact -index 1 [expr { [dict exists $arrivals $key] ? [dict get $arrivals $key] : {} }] $pin]
  if { $found < 0 } {
    fail "scheduled pin $pin is not a register clock pin of $clock"
    continue
  }
  lappend scheduled [list $pin $clock [lindex [dict get $arrivals $key] $found 0] $low $high $reason]
  dict set arrivals $key [lreplace [dict get $arrivals $key] $found $found]
}

# Parasitics on the tree
# Nets without parasitics are timed as ideal wires, which would hide skew.
# Unannotated drivers off the tree (tie cells, unused SRAM outputs) and the
# tree's dummy loads, whose outputs drive nothing, do not matter.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare_clock_nets 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    fail "cannot find the unannotated driver $name"
    continue
  }
  if { ![sta::is_clock $pin] } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 1 && $net != "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1 } {
    incr bare_clock_nets
    if { $bare_clock_nets <= 5 } {
      puts "no parasitics: net driven by $name"
    }
  }
}
if { $bare_clock_nets > 0 } {
  fail "$bare_clock_nets clock nets have no parasitics ($parasitics)"
}

# Registers
set failures_before $failures
puts [format "%-6s %-5s %6s %5s %8s %8s %8s %8s %8s  %-6s %s" \
  corner clock flops srams "min ns" "mean ns" "max ns" "skew ps" "limit ps" result "earliest and latest pin"]
set over_limit {}
set arrival_lines {}
foreach name {clk pclk} {
  if { ![dict exists $arrivals [list $name register]] } {
    fail "clock $name reaches no register clock pin"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals [list $name register]]]
  set kind_count(flop) 0
  set kind_count(sram) 0
  set total 0.0
  foreach entry $sorted {
    lassign $entry latency pin kind
    incr kind_count($kind)
    set total [expr { $total + $latency }]
  }
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set mean [expr { $total / [llength $sorted] }]
  set skew_ps [expr { ($latest - $earliest) * 1000.0 }]
  lappend arrival_lines [format "%s %.3f" $name $mean]

  # Only the slow corner is held to the limit.
  set shown_limit -
  set result report
  if { $corner == "slow" } {
    set shown_limit [format %.0f $limit_ps]
    set result pass
    if { $skew_ps > $limit_ps } {
      set result FAIL
      lappend over_limit $name
    }
  }
  puts [format "%-6s %-5s %6d %5d %8.3f %8.3f %8.3f %8.0f %8s  %-6s %s %s" \
    $corner $name $kind_count(flop) $kind_count(sram) $earliest $mean $latest $skew_ps $shown_limit $result $earliest_pin $latest_pin]
}
foreach name $over_limit {
  fail "clock $name skew is over [format %.0f $limit_ps] ps at $corner"
}

# Mean register arrival for the hand-off views
if { $arrival_file != "" && $failures_before == 0 && [llength $arrival_lines] == 2 } {
  set handle [open $arrival_file w]
  puts $handle "# clock mean_ns: mean arrival at the registers, scheduled pins aside, $corner corner"
  puts $handle [join $arrival_lines "\n"]
  close $handle
}

if { [llength $scheduled] > 0 } {
  puts [format "%-6s %-5s %-28s %8s %8s %8s  %-6s %s" corner clock "scheduled pin" "offset" "min ns" "max ns" result reason]
}
foreach entry $scheduled {
  lassign $entry pin clock latency low high reason
  set others [lmap item [dict get $arrivals [list $clock register]] { lindex $item 0 }]
  set offset [expr { $latency - [tcl::mathop::+ {*}$others] / [llength $others] }]
  set result report
  if { $corner == "slow" } {
    set result pass
    if { $offset < $low || $offset > $high } {
      set result FAIL
      fail "scheduled pin $pin is [format %.3f $offset] ns from the mean of $clock, outside $low to $high ns"
    }
  }
  puts [format "%-6s %-5s %-28s %8.3f %8s %8s  %-6s %s" $corner $clock $pin $offset $low $high $result $reason]
}

# Clock gates
# Their clock pins sit inside the tree, so they are shown but not counted.
puts [format "%-6s %-5s %6s %8s %8s %8s" corner clock gates "min ns" "mean ns" "max ns"]
foreach name {clk pclk} {
  if { ![dict exists $arrivals [list $name gate]] } {
    puts [format "%-6s %-5s %6d" $corner $name 0]
    continue
  }
  set latencies [lmap entry [dict get $arrivals [list $name gate]] { lindex $entry 0 }]
  set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
  puts [format "%-6s %-5s %6d %8.3f %8.3f %8.3f" $corner $name [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
}

# Unclocked registers
if { [llength $unclocked] > 0 } {
  foreach pin [lrange $unclocked 0 9] {
    puts "unclocked: $pin"
  }
  fail "[llength $unclocked] register or gate clock pins have no clock arrival"
}

if { $failures > 0 } {
  puts "FAIL: clock skew of $db_file at $corner ($failures failed checks)"
  exit 1
}
puts "PASS: clock skew of $db_file at $corner"
