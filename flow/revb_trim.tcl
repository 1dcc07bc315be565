# Last setup misses of revision B, on signoff's parasitics
#
# The ECO stage sizes only the base gates that the most failing paths cross,
# within what its budget leaves, and its last round gained nothing (run
# revb-14b: -0.325 ns at ss on 63 endpoints). On signoff's extraction of
# that database, sizing alone over every gate of the paths within 0.1 ns of
# failing took setup to +0.12 ns with 12 gates resized (runs/revb-15.rst).
# This stage does that on the ECO's routed database, within the goal of 150
# cells added, resized or moved. A resized gate keeps its place where its
# new width fits there, beside cells that the ECO stage added or moved
# already, which may move aside at no cost; otherwise it moves to the
# nearest free sites and counts as moved too. Holding every gate to its
# place let repair size only small gates, which left -0.325 ns after 6
# resizes and wanted 29 in the next pass. Only the nets of resized and
# moved cells are routed again. A net driven by a cell that the ECO stage
# added and that misses the slew limit on signoff's extraction gets a
# larger driver here too.

foreach name {ECO_IN ECO_OUT ECO_SPEF_DIR ECO_REPORTS ECO_CELLS SRAM_VIEWS MSER_FLOW_SDC} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 3901 "$name is not set."
  }
}
set reports $::env(ECO_REPORTS)
file mkdir $reports
set script_dir [file dirname [info script]]

# Corners, design, constraints and signoff's parasitics of the ECO's database
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [lsort [glob -directory $::env(SRAM_VIEWS) *.lib]] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(MSER_FLOW_SDC)
source $script_dir/set_rc.tcl
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
set_dont_use [list {*}$::env(DONT_USE_CELLS)]
set block [ord::get_db_block]
set db [ord::get_db]

# The ECO stage's count against the base. signoff's goal counts cells
# added, resized and moved, antenna diodes aside (run revb-14b: 106 added by
# its count, 112 with the six diodes); a cell already counted as added costs
# nothing more, and one counted as resized or moved costs nothing more for
# that change.
set counted [dict create added {} resized {} moved {}]
set file [open $::env(ECO_CELLS)]
foreach line [split [read $file] \n] {
  if { [regexp {^(added|resized|moved) (\S+)$} $line -> kind name] && ![string is integer $name] } {
    dict set counted $kind $name 1
  }
}
close $file
proc is_counted { kind name } {
  dict exists $::counted $kind $name
}
set eco_total 0
foreach kind {added resized moved} {
  dict for {name value} [dict get $counted $kind] {
    set inst [$block findInst $name]
    if { $kind eq "added" && $inst != "NULL" && [string match *__diode_* [[$inst getMaster] getName]] } {
      continue
    }
    incr eco_total
  }
}
if { $eco_total == 0 } {
  utl::error FLW 3902 "No cell counts in $::env(ECO_CELLS)."
}
set budget [expr { 150 - $eco_total }]
utl::info FLW 3903 "The ECO stage's cells count $eco_total against the goal: $budget left of 150."

# Cells that may move aside: added or moved by the ECO stage, diodes aside
proc may_move { inst } {
  set name [$inst getName]
  expr { ([is_counted added $name] || [is_counted moved $name]) && ![string match *__diode_* [[$inst getMaster] getName]] }
}

proc report_state { stage } {
  global reports
  utl::info FLW 3904 $stage
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/revb_trim_${stage}_setup.rpt
}

# Gates on paths within the margin, registers, latches, clock cells and
# macros aside
proc path_gates { margin } {
  global block
  set gates [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 5000 -endpoint_path_count 5] {
    foreach point [get_property $path points] {
      set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
      if { $inst == "NULL" } {
        continue
      }
      set master [$inst getMaster]
      if { [$master isBlock] || [regexp {__(s?e?df|s?dl|dlclkp|sdlclkp|clkbuf|clkinv|clkdly)} [$master getName]] } {
        continue
      }
      dict set gates [$inst getName] $inst
    }
  }
  return $gates
}

# Whether a cell's box at its own place lies in its row and clear of every
# other cell. Tie cells keep one site free on each side (npc.2).
proc fits_in_place { inst } {
  global block
  if { [may_move $inst] } {
    return 1
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set in_row 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] <= $y0 && [$row_box yMax] >= $y1 && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1 } {
      set in_row 1
      break
    }
  }
  if { !$in_row } {
    return 0
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach other [$block getInsts] {
    if { $other == $inst || [may_move $other] } {
      continue
    }
    set other_box [$other getBBox]
    set pad [expr { [string match *__conb_1 [[$other getMaster] getName]] ? $site : 0 }]
    if { [$other_box xMin] - $pad < $x1 && [$other_box xMax] + $pad > $x0
         && [$other_box yMin] < $y1 && [$other_box yMax] > $y0 } {
      return 0
    }
  }
  return 1
}

report_state start
set start_slack [sta::worst_slack_cmd max]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Cost against the goal of the resizes so far, and of the moves that those
# which do not fit in place will need
proc resize_cost { resized } {
  global before block
  set cost 0
  dict for {name master} $resized {
    if { [lindex [dict get $before $name] 0] ne $master && ![is_counted added $name] && ![is_counted resized $name] } {
      incr cost
    }
    set inst [$block findInst $name]
    if { ![fits_in_place $inst] && ![is_counted moved $name] } {
      incr cost
    }
  }
  return $cost
}

# Slew misses on nets that cells added by the ECO stage drive. The ECO
# stage judged slew on its own extraction, and signoff read 0.813 ns
# against 0.75 ns on one such net of run revb-20 (revb_44/Y, an o311ai_0).
proc added_slew_misses { stage } {
  global block reports
  set file $reports/revb_trim_slew_$stage.rpt
  report_check_types -max_slew -violators -digits 3 > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set nets [dict create]
  foreach line $lines {
    if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name] } {
      if { [regexp {VIOLATED} $line] && ![regexp {^[^/\s]+\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line] } {
        utl::error FLW 3919 "Unparsed line in $file: $line"
      }
      continue
    }
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" || [$inst findITerm $pin_name] == "NULL" || [[$inst findITerm $pin_name] getNet] == "NULL" } {
      utl::error FLW 3920 "No pin $inst_name/$pin_name for a slew miss in $file."
    }
    set net [[$inst findITerm $pin_name] getNet]
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [is_counted added [[$driver getInst] getName]] } {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}
set slew_nets [added_slew_misses start]
utl::info FLW 3921 "[llength $slew_nets] nets of the ECO's cells miss the slew limit."

# Setup and slew met on signoff's parasitics: the ECO's database goes on
# unchanged.
if { $start_slack >= 0 && [llength $slew_nets] == 0 } {
  utl::info FLW 3918 "Setup is met on signoff's parasitics, so the ECO's database is written unchanged."
  set report [open $reports/revb_trim_cells.rpt w]
  puts $report "resized 0"
  puts $report "counted 0"
  close $report
  write_db $::env(ECO_OUT)
  exit
}

# A pass frees the gates on paths within path_margin and sizes them for
# setup_margin. One whose changes exceed the budget is undone as a whole,
# and it is tried again once on the failing paths alone and for zero
# slack, which frees fewer gates. Run revb-19's first pass freed 626 gates
# within 0.1 ns and needed 59 cells where 50 were left.
remove_fillers
global_route -start_incremental
set resized [dict create]

# The driver of such a net takes the smallest size of its family that
# meets the limit. It was added by the ECO stage, so this costs nothing
# against the goal. The ECO stage leaves a net that its antenna repair gave
# a diode dont_touch, with every cell on it, which kept revb-20's repair
# off revb_44, so the flag is cleared here for the driver alone.
foreach net $slew_nets {
  set inst [[$net getFirstOutput] getInst]
  set name [$inst getName]
  $inst setDoNotTouch 0
  set old [[$inst getMaster] getName]
  if { ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $old -> family size] } {
    utl::error FLW 3922 "$name ($old) has no size to raise for the slew of [$net getName]."
  }
  set met 0
  foreach candidate {1 2 4 8} {
    set master [$db findMaster ${family}_$candidate]
    if { $candidate <= $size || $master == "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) ${family}_$candidate] >= 0 } {
      continue
    }
    $inst swapMaster $master
    dict set resized $name ${family}_$candidate
    if { [lsearch -exact [lmap miss [added_slew_misses $name] { $miss getName }] [$net getName]] < 0 } {
      set met 1
      break
    }
  }
  if { !$met } {
    utl::error FLW 3923 "[$net getName] still misses the slew limit with $name at its largest size."
  }
  utl::info FLW 3924 "$name from $old to [[$inst getMaster] getName] for the slew of [$net getName]."
}
set pass 1
set path_margin 0.1
set setup_margin 0.05
while { $pass <= 2 && [sta::worst_slack_cmd max] < 0 } {
  set gates [path_gates $path_margin]
  set masters [dict create]
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  dict for {name inst} $gates {
    unset_dont_touch [get_cells $name]
    dict set masters $name [[$inst getMaster] getName]
  }
  utl::info FLW 3905 "Pass $pass: [dict size $gates] gates on paths within $path_margin ns, free for sizing\
    for $setup_margin ns."
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_pin_swap -skip_buffer_removal \
    -skip_gate_cloning
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  set this_pass [dict create]
  set trial $resized
  dict for {name old} $masters {
    set inst [$block findInst $name]
    set new [[$inst getMaster] getName]
    if { $new ne $old } {
      dict set this_pass $name $old
      dict set trial $name $new
      set place [expr { [fits_in_place $inst] ? "in place" : "to be moved" }]
      utl::info FLW 3906 "Pass $pass: $name from $old to $new, $place."
    }
  }
  if { [resize_cost $trial] > $budget } {
    dict for {name old} $this_pass {
      replace_cell [get_cells $name] $old
    }
    utl::warn FLW 3909 "Pass $pass would bring the cells to [resize_cost $trial], over the $budget left, and is undone."
    if { $path_margin == 0 } {
      break
    }
    set path_margin 0
    set setup_margin 0
    continue
  }
  set resized $trial
  report_worst_slack -max -digits 3
  incr pass
}
set cost [resize_cost $resized]
utl::info FLW 3908 "[dict size $resized] gates resized; they add $cost resized or moved cells to the count, of $budget left."
report_state repaired

# Legalize with every cell locked but those that may move aside and the
# resized gates that do not fit in place
set must_move [dict create]
dict for {name master} $resized {
  if { ![fits_in_place [$block findInst $name]] } {
    dict set must_move $name 1
  }
}
set unlocked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![may_move $inst] && ![dict exists $must_move [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
source $script_dir/tie_padding.tcl
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]] } {
    if { ![may_move $inst] && ![dict exists $must_move $name] } {
      utl::error FLW 3910 "$name moved."
    }
    lappend moved $name
  }
}
utl::info FLW 3914 "[llength $moved] cells moved: [lsort $moved]"
set base_moved [lmap name $moved { expr { [is_counted added $name] || [is_counted moved $name] ? [continue] : $name } }]
utl::info FLW 3915 "Base cells that move for the first time, for frozen.except: [lsort $base_moved]"
check_placement -verbose

# Route the nets of resized gates again
set nets [dict create]
foreach name [concat [dict keys $resized] $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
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
utl::info FLW 3911 "[dict size $nets] nets to route again."
global_connect
global_route -end_incremental
if { [dict size $nets] == 0 } {
  utl::error FLW 3913 "No gate was resized: the stage has nothing to write."
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/revb_trim_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas: the nets routed again must not break the rule. The repair adds
# diodes, which signoff's goal does not count; the base's own misses at
# SRAM inputs, where diodes do not help, are made special so that the
# repair leaves them as they were.
proc antenna_nets { report } {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^Net: (\S+)} $line -> name] } {
      lappend names $name
    }
  }
  close $file
  return $names
}
for { set round 1 } { 1 } { incr round } {
  check_antennas -report_file $reports/revb_trim_antennas_$round.log
  set own {}
  set hidden {}
  foreach name [antenna_nets $reports/revb_trim_antennas_$round.log] {
    if { [dict exists $nets $name] } {
      lappend own $name
    } else {
      lappend hidden [$block findNet $name]
    }
  }
  utl::info FLW 3912 "Antenna round $round: [llength $own] nets routed again violate ($own),\
    and [llength $hidden] violations of the base are left as they were."
  if { [llength $own] == 0 } {
    break
  }
  if { $round == 3 } {
    utl::error FLW 3916 "Nets routed again still break the antenna rule after two repairs: $own"
  }
  foreach net $hidden {
    $net setSpecial
  }
  repair_antennas
  foreach net $hidden {
    $net clearSpecial
  }
  detailed_route {*}$route_args
}

# Only the cells allowed to move have moved, diodes aside
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]
       && [lsearch -exact $moved $name] < 0 } {
    utl::error FLW 3917 "$name moved during the antenna repair."
  }
}

# Result on this stage's own extraction with signoff's rules
source $script_dir/extract_copy.tcl
extract_on_copy $reports/revb_trim_routed.spef
read_spef -corner slow $reports/revb_trim_routed.spef
read_spef -corner fast $reports/revb_trim_routed.spef
report_state routed
set slew_nets [added_slew_misses routed]
if { [llength $slew_nets] > 0 } {
  utl::error FLW 3925 "Nets of the ECO's cells miss the slew limit after the route: [lmap net $slew_nets { $net getName }]"
}

filler_placement [list {*}$::env(FILL_CELLS)]
global_connect
check_placement -verbose
set report [open $reports/revb_trim_cells.rpt w]
puts $report "resized [dict size $resized]"
puts $report "counted $cost"
dict for {name master} $resized {
  puts $report "resized $name [lindex [dict get $before $name] 0] $master"
}
foreach name $moved {
  puts $report "moved $name"
}
foreach name $base_moved {
  puts $report "base_moved $name"
}
close $report
write_db $::env(ECO_OUT)
