# Functional ECO on a routed database, from the patch of scripts/eco_patch.py
package require json

foreach name {ECO_NAME ECO_CELL_LIMIT ECO_IN ECO_PATCH ECO_OUT ECO_REPORTS SRAM_VIEWS MSER_FLOW_SDC MSER_FUNC_SDC ECO_RCX_RULES} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 3701 "$name is not set."
  }
}
set eco $::env(ECO_NAME)
set cell_limit $::env(ECO_CELL_LIMIT)
set reports $::env(ECO_REPORTS)
file mkdir $reports
set script_dir [file dirname [info script]]

# Corners
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [lsort [glob -directory $::env(SRAM_VIEWS) *.lib]] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# Design and constraints
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(MSER_FLOW_SDC)
source $script_dir/set_rc.tcl
set_dont_use [list {*}$::env(DONT_USE_CELLS)]
set block [ord::get_db_block]
set db [ord::get_db]

# Merge loop, from the survivor's area (the area compare) and from its
# birth level (the tie rule) back into the survivor register
proc report_merge_loop { stage } {
  global eco reports
  report_worst_slack -max -digits 3
  set survivors [get_cells {u_flood.survivor_*}]
  set report [open $reports/${eco}_merge_loop_$stage.rpt w]
  foreach field {area birth} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -from [get_cells u_flood.survivor_${field}*] \
      -to $survivors] 0]
    if { $path eq "" } {
      utl::error FLW 3714 "No path from u_flood.survivor_$field into the survivor register."
    }
    set slack [format %.3f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report "from survivor_$field: slack $slack ns, $start to $end"
    utl::info FLW 3702 "$stage: merge loop from survivor_$field, slack at ss $slack ns"
  }
  close $report
  report_checks -path_delay max -corner slow -from [get_cells {u_flood.survivor_area* u_flood.survivor_birth*}] \
    -to $survivors -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $reports/${eco}_merge_loop_$stage.rpt
}

# Merge loop before the change, on signoff's parasitics where given
if { [info exists ::env(ECO_SPEF_DIR)] } {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
  report_merge_loop before
}

# Antenna misses of the base, which the ECO leaves as they are
check_antennas -report_file $reports/${eco}_antennas_base.log

# Cells before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# Same layers and adjustments as the flow's global route
set_routing_layers -signal met1-met5
set_routing_layers -clock met3-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met5 0.1
global_route -start_incremental

# Patch
set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file

proc base_net { name } {
  global block
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 3703 "Net $name of the patch is not in the base database."
  }
  return $net
}

proc base_inst { name } {
  global block
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 3704 "Instance $name of the patch is not in the base database."
  }
  return $inst
}

# Nets whose pins change, to be routed again
set touched [dict create]
proc touch { net } {
  global touched
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set touched [$net getName] $net
  }
}

# New nets and cells
set new_insts [dict create]
set pin_refs {}
proc new_net { name } {
  global block
  if { [$block findNet $name] != "NULL" } {
    utl::error FLW 3705 "Net $name of the patch already exists."
  }
  return [odb::dbNet_create $block $name]
}

proc new_inst { master_name name } {
  global block db new_insts
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 3706 "Cell $master_name is not in the libraries."
  }
  if { [$block findInst $name] != "NULL" } {
    utl::error FLW 3707 "Instance $name of the patch already exists."
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_insts $name $inst
  return $inst
}

foreach register [dict get $patch registers] {
  set inst [new_inst [dict get $register master] [dict get $register name]]
  [$inst findITerm Q] connect [new_net [dict get $register q]]
  foreach {pin reference} [dict get $register inputs] {
    lappend pin_refs [list $inst $pin $reference]
  }
}
foreach cell [dict get $patch cells] {
  set inst [new_inst [dict get $cell master] [dict get $cell name]]
  set output [dict get $cell output]
  [$inst findITerm [dict get $output pin]] connect [new_net [dict get $output net]]
  foreach {pin reference} [dict get $cell inputs] {
    lappend pin_refs [list $inst $pin $reference]
  }
}

# Moved loads, checked against the netlist that the patch was computed from
set substitution_loads {}
foreach substitution [dict get $patch substitutions] {
  set replaced [base_net [dict get $substitution replaces]]
  set target [base_net [dict get [dict get $substitution net] patch]]
  foreach load [dict get $substitution loads] {
    lassign $load inst_name pin
    set iterm [[base_inst $inst_name] findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] != $replaced } {
      utl::error FLW 3708 "$inst_name/$pin is not on [$replaced getName], so the patch is for another netlist."
    }
    lappend substitution_loads [list $iterm $target]
  }
}

# Places
# The gates are placed for the latest of the replaced nets' loads, by an
# estimate: a base input counts from its arrival at ss, on signoff's
# parasitics where given, a wire adds wire_delay per um of Manhattan
# distance as a buffered wire would, and a wire longer than short_wire adds
# long_wire_delay for its driver and first buffer, and each gate adds
# gate_delay. Each load is late by its arrival less its required time in
# the base. Up to run revb-18 the gates sat at the weighted mean of the
# cells they connect to, which strung revision B's birth compare along the
# 1,280 um between the record RAMs and the merge logic, and the first route
# read -2.7 to -3.0 ns (runs/revb-18.rst). The search moves a gate together
# with the patch's gates ahead of it, so that a compare can go to its
# inputs as one group and hand a single wire on. Where lateness ties, the
# shorter wire wins.
set dbu [ord::microns_to_dbu 1]
set wire_delay [expr { 1.0e-3 / $dbu }]
set short_wire [expr { 100 * $dbu }]
set long_wire_delay 0.3
set gate_delay 0.2

proc net_location { net } {
  set points {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  return [lindex $points 0]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc wire_time { gap } {
  global wire_delay short_wire long_wire_delay
  expr { $wire_delay * $gap + ($gap > $short_wire ? $long_wire_delay : 0.0) }
}

# Arrival and required time at ss of a pin in the base, in ns
proc pin_timing { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    utl::error FLW 3736 "No timing pin $name."
  }
  set path [lindex [find_timing_paths -path_delay max -corner slow -through $pin] 0]
  if { $path eq "" } {
    utl::error FLW 3737 "No timed path through $name."
  }
  foreach point [get_property $path points] {
    if { [get_full_name [get_property $point pin]] eq [get_full_name $pin] } {
      set arrival [get_property $point arrival]
      return [list $arrival [expr { $arrival + [get_property $path slack] }]]
    }
  }
  utl::error FLW 3738 "The path through $name does not list it."
}

proc iterm_name { iterm } {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc net_arrival { net } {
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    return [lindex [pin_timing [iterm_name $driver]] 0]
  }
  return [lindex [pin_timing [[lindex [$net getBTerms] 0] getName]] 0]
}

# The net ahead of a chain of buffers and delay cells, and whether the
# chain holds a delay cell
proc buffer_source { net } {
  set delayed 0
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list $net $delayed]
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master] } {
      return [list $net $delayed]
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return [list $net $delayed]
    }
    if { [regexp {__(dlygate|dlymetal|clkdlybuf)} $master] } {
      set delayed 1
    }
    set net [$input getNet]
  }
}

# An inverted copy whose inverter reads a base hold delay cell can be taken
# ahead of the delay with an inverter of the ECO's own. Run revb-19's worst
# path read ~survivor_birth[7] behind a 1.36 ns hold delay, which the base
# had put there for the register's own short path. A chain from an input
# port is left alone, since its delay serves the port's hold budget.
proc inverted_tap { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL"
       || ![regexp {__(inv|clkinv)_[0-9]+$} [[[$driver getInst] getMaster] getName]] } {
    return ""
  }
  set input [[[$driver getInst] findITerm A] getNet]
  if { $input == "NULL" } {
    return ""
  }
  lassign [buffer_source $input] source delayed
  if { !$delayed || [$source getFirstOutput] == "NULL" } {
    return ""
  }
  return $source
}

# Copies of each base signal (location, arrival, net, and whether an own
# inverter taps it) and the inputs of each new cell
set copies [dict create]
set drivers [dict create]
set node_inputs [dict create]
set register_names [lmap register [dict get $patch registers] { dict get $register name }]
foreach register [dict get $patch registers] {
  dict set drivers [dict get $register q] [dict get $register name]
}
foreach cell [dict get $patch cells] {
  dict set drivers [dict get [dict get $cell output] net] [dict get $cell name]
}
foreach ref $pin_refs {
  lassign $ref inst pin reference
  set name [$inst getName]
  if { [dict exists $reference patch] } {
    set net_name [dict get $reference patch]
    if { ![dict exists $drivers $net_name] } {
      utl::error FLW 3739 "Patch net $net_name has no driver in the patch."
    }
    dict lappend node_inputs $name [list patch [dict get $drivers $net_name]]
    continue
  }
  set key [lindex [dict get $reference base] 0]
  if { ![dict exists $copies $key] } {
    set list {}
    foreach net_name [dict get $reference base] {
      set net [base_net $net_name]
      set location [net_location $net]
      if { $location ne "" } {
        lappend list [list {*}$location [net_arrival $net] $net_name 0]
      }
      set source [inverted_tap $net]
      if { $source ne "" } {
        lappend list [list {*}[net_location $source] [expr { [net_arrival $source] + $gate_delay }] [$source getName] 1 \
          [[[$net getFirstOutput] getInst] getName]]
      }
    }
    if { [llength $list] == 0 } {
      utl::error FLW 3710 "No driven net for [$inst getName]/$pin."
    }
    dict set copies $key $list
  }
  dict lappend node_inputs $name [list base $key]
}

# A new register's output counts from the mean arrival of the base flops'
# outputs among the inputs, since its clock joins a leaf nearby.
set flop_arrivals {}
dict for {key list} $copies {
  foreach copy $list {
    set driver [[base_net [lindex $copy 3]] getFirstOutput]
    if { ![lindex $copy 4] && $driver != "NULL" && [[$driver getMTerm] getName] eq "Q" } {
      lappend flop_arrivals [lindex $copy 2]
    }
  }
}
if { [llength $flop_arrivals] == 0 && [llength $register_names] > 0 } {
  utl::error FLW 3740 "No base flop among the patch's inputs to time the new registers from."
}
set register_arrival [expr { [llength $flop_arrivals] ? [tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] : 0.0 }]

# Gates in order of their inputs, each with the patch's gates ahead of it
set order {}
set ahead [dict create]
proc visit { name } {
  global order ahead node_inputs register_names
  if { [dict exists $ahead $name] } {
    return
  }
  set cone [list $name]
  if { $name ni $register_names && [dict exists $node_inputs $name] } {
    foreach input [dict get $node_inputs $name] {
      if { [lindex $input 0] eq "patch" } {
        visit [lindex $input 1]
        lappend cone {*}[dict get $ahead [lindex $input 1]]
      }
    }
  }
  dict set ahead $name [lsort -unique $cone]
  lappend order $name
}
dict for {name inst} $new_insts {
  visit $name
}

# Loads with their required times in the base
set load_points {}
foreach load $substitution_loads {
  lassign $load iterm target
  set required [lindex [pin_timing [iterm_name $iterm]] 1]
  lappend load_points [list [[[$target getFirstOutput] getInst] getName] [[$iterm getInst] getLocation] $required]
}

proc placement_cost { places } {
  global order node_inputs copies register_names register_arrival gate_delay load_points
  set arrival [dict create]
  set wire 0
  foreach name $order {
    set place [dict get $places $name]
    set register [expr { $name in $register_names }]
    set latest 0.0
    foreach input [expr { [dict exists $node_inputs $name] ? [dict get $node_inputs $name] : {} }] {
      lassign $input kind key
      if { $kind eq "patch" } {
        set gap [distance [dict get $places $key] $place]
        set time [expr { $register ? 0.0 : [dict get $arrival $key] + [wire_time $gap] }]
      } else {
        set time ""
        foreach copy [dict get $copies $key] {
          lassign $copy x y copy_arrival
          set candidate_gap [distance [list $x $y] $place]
          set candidate [expr { $copy_arrival + [wire_time $candidate_gap] }]
          if { $time eq "" || $candidate < $time } {
            set time $candidate
            set gap $candidate_gap
          }
        }
      }
      set wire [expr { $wire + $gap }]
      if { $time > $latest } {
        set latest $time
      }
    }
    dict set arrival $name [expr { $register ? $register_arrival : $latest + $gate_delay }]
  }
  set worst ""
  foreach load $load_points {
    lassign $load driver location required
    set gap [distance [dict get $places $driver] $location]
    set wire [expr { $wire + $gap }]
    set late [expr { [dict get $arrival $driver] + [wire_time $gap] - $required }]
    if { $worst eq "" || $late > $worst } {
      set worst $late
    }
  }
  return [list $worst $wire]
}

# Lateness first, and wire length where lateness is no worse. Up to run
# revb-19 a small weight on the wire length traded 0.3 ns of the estimate
# for shorter wires.
proc better_placement { trial best } {
  lassign $trial late wire
  lassign $best best_late best_wire
  expr { $late < $best_late - 1e-3 || ($late <= $best_late + 1e-6 && $wire < $best_wire) }
}

# Candidate points: every copy of every base input and every load
set candidates {}
dict for {key list} $copies {
  foreach copy $list {
    lappend candidates [lrange $copy 0 1]
  }
}
foreach load $load_points {
  lappend candidates [lindex $load 1]
}
set candidates [lsort -unique $candidates]

# Every cell starts at the first load that its gates reach.
set places [dict create]
foreach name [lreverse $order] {
  dict set places $name [lindex $load_points 0 1]
}
foreach load $load_points {
  foreach name [dict get $ahead [lindex $load 0]] {
    dict set places $name [lindex $load 1]
  }
}
set cost [placement_cost $places]
set late [lindex $cost 0]
utl::info FLW 3741 "Placement of [dict size $new_insts] cells among [llength $candidates] points:\
  at the loads, the latest load by [format %.3f $late] ns on the estimate."
for { set sweep 1 } { $sweep <= 4 } { incr sweep } {
  set moves 0
  foreach name [lreverse $order] {
    foreach group [list [dict get $ahead $name] [list $name]] {
      set own [lmap member $group { dict get $places $member }]
      set best_point ""
      foreach point $candidates {
        foreach member $group {
          dict set places $member $point
        }
        set trial [placement_cost $places]
        if { [better_placement $trial $cost] } {
          set cost $trial
          set best_point $point
        }
      }
      foreach member $group place $own {
        dict set places $member [expr { $best_point eq "" ? $place : $best_point }]
      }
      if { $best_point ne "" } {
        incr moves
      }
    }
  }
  set cost [placement_cost $places]
  set late [lindex $cost 0]
  utl::info FLW 3742 "Placement sweep $sweep: $moves moves, the latest load by [format %.3f $late] ns on the estimate."
  if { $moves == 0 } {
    break
  }
}

# Inputs
# Each input takes the copy of its signal that arrives first at its gate
# by the estimate above, so a copy behind a hold delay cell loses to an
# earlier one unless it is much nearer. A tapped copy gets one inverter of
# the ECO's own beside the tapped net's driver, shared by its loads.
set patch_inputs {}
set tap_bypassed {}
set tap_inverters [dict create]
proc tap_inverter { source } {
  global eco tap_inverters places
  set name [$source getName]
  if { ![dict exists $tap_inverters $name] } {
    set number [expr { [dict size $tap_inverters] + 1 }]
    set inst [new_inst sky130_fd_sc_hd__inv_2 ${eco}_tap_inverter_$number]
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect [new_net ${eco}_tap_net_$number]
    dict set places [$inst getName] [net_location $source]
    touch $source
    dict set tap_inverters $name $inst
  }
  return [[[dict get $tap_inverters $name] findITerm Y] getNet]
}
foreach ref $pin_refs {
  lassign $ref inst pin reference
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 3709 "[$inst getName] has no pin $pin."
  }
  if { [dict exists $reference patch] } {
    $iterm connect [base_net [dict get $reference patch]]
    continue
  }
  set place [dict get $places [$inst getName]]
  set best ""
  foreach copy [dict get $copies [lindex [dict get $reference base] 0]] {
    lassign $copy x y copy_arrival name tapped bypassed
    set time [expr { $copy_arrival + [wire_time [distance $place [list $x $y]]] }]
    if { $best eq "" || $time < $best_time } {
      set best [list $name $tapped $bypassed]
      set best_time $time
    }
  }
  lassign $best name tapped bypassed
  if { $tapped } {
    $iterm connect [tap_inverter [base_net $name]]
    lappend tap_bypassed $bypassed
    continue
  }
  $iterm connect [base_net $name]
  touch [base_net $name]
  lappend patch_inputs [list $iterm [base_net $name]]
}
utl::info FLW 3743 "[dict size $tap_inverters] inverted inputs are tapped ahead of buffers or delay cells."
dict for {name inst} $new_insts {
  $inst setLocation {*}[dict get $places $name]
  $inst setPlacementStatus PLACED
}

# Loads of the replaced nets
foreach load $substitution_loads {
  lassign $load iterm target
  touch [$iterm getNet]
  $iterm connect $target
}

# Base cells without loads
proc real_sinks { net } {
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]] } {
      incr sinks
    }
  }
  return [expr { $sinks + [llength [$net getBTerms]] }]
}

set removed {}
set candidates {}
foreach substitution [dict get $patch substitutions] {
  set driver [[base_net [dict get $substitution replaces]] getFirstOutput]
  if { $driver != "NULL" } {
    lappend candidates [[$driver getInst] getName]
  }
}
lappend candidates {*}$tap_bypassed
while { [llength $candidates] > 0 } {
  set name [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set inst [$block findInst $name]
  if { $inst == "NULL" || [dict exists $new_insts $name] } {
    continue
  }
  set outputs {}
  set inputs {}
  set dead 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend outputs $net
      if { [real_sinks $net] > 0 } {
        set dead 0
      }
    } elseif { [$iterm isInputSignal] } {
      lappend inputs $net
    }
  }
  if { !$dead || [llength $outputs] == 0 } {
    continue
  }
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { $load != $inst } {
        lappend removed [$load getName]
        odb::dbInst_destroy $load
      }
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach net $inputs {
    touch $net
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      lappend candidates [[$driver getInst] getName]
    }
  }
}

# The patch lists what loses its loads with the first of each choice of
# equal nets, so a nearer choice can keep a buffer that it lists. A base
# inverter that a tap bypassed may lose its loads too.
set expected [concat [dict get $patch removed] $tap_bypassed]
foreach name $removed {
  if { ![string match *diode* $name] && [lsearch -exact $expected $name] < 0 } {
    utl::error FLW 3711 "$name lost its loads, which the patch does not expect."
  }
}
utl::info FLW 3712 "[dict size $new_insts] cells added, [llength $substitution_loads] loads moved,\
  [llength $removed] cells removed."

# Only new and resized cells move
proc place_new_cells {} {
  global block before script_dir
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
         && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  source $script_dir/tie_padding.tcl
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells

# Far inputs
# A base net that a new cell reads from farther than 80 um gets a buffer
# beside its driver. Its own wire then stays short, and the long wire is a
# new net, which repair below may size and split.
set far_loads [dict create]
foreach input $patch_inputs {
  lassign $input iterm net
  set source [net_location $net]
  if { [distance $source [[$iterm getInst] getLocation]] > [ord::microns_to_dbu 80] } {
    dict lappend far_loads [$net getName] $iterm
  }
}
set far_count 0
dict for {name iterms} $far_loads {
  incr far_count
  set source [net_location [$block findNet $name]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [lmap iterm $iterms { $iterm getName / }] \
    -location [lmap value $source { ord::dbu_to_microns $value }] \
    -buffer_name ${eco}_input_buffer_$far_count -net_name ${eco}_input_net_$far_count
}
utl::info FLW 3723 "$far_count base nets read from farther than 80 um get a buffer."
place_new_cells

# Clock leaves
# A leaf is a net that clocks flops directly and goes back to its port
# through buffers alone, so gated branches are left out.
proc ungated_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {__(clk)?(buf|inv)_|__clkdlybuf} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] != "NULL" } {
      incr flops
    }
  }
  if { $flops > 0 } {
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      lappend leaves [list $net [ungated_root $net] [[$driver getInst] getLocation]]
    }
  }
}

# Scan chains
# Each new flop is spliced in behind the nearest flop of its clock, at the
# pin that carried the chain on, after any hold buffers. A flop whose Q
# feeds only the D of one other flop (a synchronizer's first stage) keeps
# its chain neighbour.
source $script_dir/scan_common.tcl

proc chain_next { flop } {
  set nets [list [[$flop findITerm Q] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [sink_iterms $net] {
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        return $iterm
      }
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        if { [llength [[$output getNet] getBTerms]] > 0 && [string match scan_out* [[lindex [[$output getNet] getBTerms] 0] getName]] } {
          return $iterm
        }
        if { [regexp {__(buf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]] } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return "NULL"
}

proc chain_of { flop } {
  set position 0
  for { set steps 0 } { $steps < 20000 } { incr steps } {
    set net [[$flop findITerm SCD] getNet]
    while { 1 } {
      foreach bterm [$net getBTerms] {
        if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
          return [list $chain $position]
        }
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        return {}
      }
      set inst [$driver getInst]
      if { [$inst findITerm SCD] != "NULL" } {
        set flop $inst
        incr position
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return {}
}

proc synchronizer_stage { flop } {
  set sinks [sink_iterms [[$flop findITerm Q] getNet]]
  set data 0
  foreach iterm $sinks {
    if { [[$iterm getMTerm] getName] eq "D" } {
      incr data
    }
  }
  return [expr { $data == 1 && [llength $sinks] <= 2 }]
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_report {}
foreach register [dict get $patch registers] {
  set inst [dict get $new_insts [dict get $register name]]
  set clock [dict get $register clock]
  set location [$inst getLocation]

  set best ""
  foreach leaf $leaves {
    lassign $leaf net root driver_location
    if { $root eq $clock && ($best eq "" || [distance $location $driver_location] < $best_distance) } {
      set best $net
      set best_distance [distance $location $driver_location]
    }
  }
  if { $best eq "" } {
    utl::error FLW 3715 "No leaf of $clock for [$inst getName]."
  }
  [$inst findITerm CLK] connect $best
  touch $best

  set neighbour "NULL"
  foreach flop [$block getInsts] {
    if { [$flop findITerm SCD] == "NULL" || $flop == $inst || [dict exists $new_insts [$flop getName]] } {
      continue
    }
    set flop_clock [ungated_root [[$flop findITerm CLK] getNet]]
    if { $flop_clock eq "" } {
      set flop_clock [clock_root [[$flop findITerm CLK] getNet]]
    }
    if { $flop_clock ne $clock } {
      continue
    }
    set gap [distance $location [$flop getLocation]]
    if { $neighbour == "NULL" || $gap < $neighbour_distance } {
      if { ![synchronizer_stage $flop] && [chain_next $flop] != "NULL" } {
        set neighbour $flop
        set neighbour_distance $gap
      }
    }
  }
  if { $neighbour == "NULL" } {
    utl::error FLW 3716 "No scan flop on $clock near [$inst getName]."
  }
  set chain [chain_of $neighbour]
  if { [llength $chain] == 0 } {
    utl::error FLW 3717 "[$neighbour getName] is on no scan chain."
  }
  set continuation [chain_next $neighbour]
  set carried [$continuation getNet]
  [$inst findITerm SCD] connect $carried
  [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  touch $carried
  touch [[$neighbour findITerm SCE] getNet]
  $continuation connect [[$inst findITerm Q] getNet]
  lappend scan_report [list [$inst getName] $clock [$best getName] [lindex $chain 0] [expr { [lindex $chain 1] + 1 }] \
    [$neighbour getName] [[$continuation getInst] getName]]
  utl::info FLW 3718 "[$inst getName]: leaf [$best getName], chain [lindex $chain 0] after [$neighbour getName]"
}

# Repair of the new logic
# The patch's cells keep their revision B sizes and sit up to 600 um from
# their loads, which left slews of several ns and paths 4 ns longer than
# the base's. Only the nets that new cells drive are free for repair, and
# every other net and cell is dont_touch. repair_design may also free the
# base cells on those nets, because it buffers before them and resizes only
# drivers, while repair_timing would resize them.
proc free_new_logic { with_loads } {
  global block before
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] } {
      continue
    }
    unset_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || ![$iterm isOutputSignal] } {
        continue
      }
      unset_dont_touch [get_nets [$net getName]]
      if { $with_loads } {
        foreach pin [$net getITerms] {
          unset_dont_touch [get_cells [[$pin getInst] getName]]
        }
      }
    }
  }
}

# A diode that the antenna repair put on a new net after the global route
# leaves that net's route short of a pin, and a later repair that touches
# the net stops (RSZ-0074, "found route to 2 pins, expected 3"). Such nets
# and every cell on them stay as they are.
proc hold_diode_nets {} {
  global block before
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] || ![string match *__diode_* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      $net setDoNotTouch 1
      foreach pin [$net getITerms] {
        [$pin getInst] setDoNotTouch 1
      }
    }
  }
}

proc repair_new_logic { margin } {
  free_new_logic 1
  hold_diode_nets
  repair_design
  free_new_logic 0
  hold_diode_nets
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}

# Base gates on the failing paths
# The patch's win signal enters the base's merge logic ahead of up to ten
# base gates and a fan-out tree, which the base sized for its own shorter
# paths, and repair of the new logic alone stopped at -0.97 ns (run
# revb-13). The base gates that the most failing paths cross may be sized
# up, never buffered, within the cells left in the ECO's budget.
proc resized_base_cells {} {
  global block before
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
      lappend names $name
    }
  }
  return $names
}

proc moved_base_count {} {
  global block before
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && ![string match sky130_fd_sc_hd__fill_* [lindex [dict get $before $name] 0]]
         && ([$inst getLocation] ne [lindex [dict get $before $name] 1] || [$inst getOrient] ne [lindex [dict get $before $name] 2]) } {
      incr count
    }
  }
  return $count
}

# Cells the goal counts so far: added, resized and moved. Like signoff's
# goal, the count leaves antenna diodes aside, and so does the trim stage.
proc counted_cells {} {
  return [expr { [new_cell_count] + [llength [resized_base_cells]] + [moved_base_count] }]
}

proc new_cell_count {} {
  global block before
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $before [$inst getName]] && ![string match sky130_fd_sc_hd__fill_* $master]
         && ![string match *__diode_* $master] } {
      incr count
    }
  }
  return $count
}

proc size_base_gates { limit } {
  global block before
  # A sized gate that no longer fits moves as well and counts twice.
  set budget [expr { ($limit - [counted_cells]) / 2 }]
  hold_diode_nets
  set crossings [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
      if { $inst == "NULL" || ![dict exists $before [$inst getName]] || [$inst isDoNotTouch] } {
        continue
      }
      set master [$inst getMaster]
      if { [$master isBlock] || [regexp {__(s?e?df|s?dl|dlclkp|sdlclkp|clkbuf|clkinv|clkdly)} [$master getName]] } {
        continue
      }
      dict incr crossings [$inst getName]
    }
  }
  set chosen {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $crossings] {
    if { [llength $chosen] >= $budget } {
      break
    }
    lappend chosen $name
  }
  utl::info FLW 3729 "[dict size $crossings] base gates on failing paths, [llength $chosen] free for sizing."
  if { [llength $chosen] == 0 } {
    return
  }
  free_new_logic 0
  hold_diode_nets
  foreach name $chosen {
    unset_dont_touch [get_cells $name]
  }
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}

# The placement estimates read up to 3.6 ns better than the extraction on
# the patch's long nets (run full-4), so the first repair aims 1 ns beyond
# zero. The second works on extracted parasitics, but the nets that it
# changes are estimated again, and on full-4 it ended 0.6 ns short with a
# margin of 0.05 ns, so it aims 0.7 ns beyond zero.
estimate_parasitics -placement
repair_new_logic 1.0
place_new_cells

# Wires of the changed nets
proc destroy_wires { cells } {
  global block touched
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  set count 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  set touched [dict create]
  utl::info FLW 3719 "$count routed nets lose their wires."
}

set placed [dict create]
dict for {name state} $before {
  dict set placed $name [lrange $state 0 1]
}
destroy_wires $placed
global_connect
global_route -end_incremental

# Routing and antennas
# The base keeps antenna misses of its own at SRAM inputs, where diodes do
# not help (GRT-0243) and each round would add more. Those nets are made
# special for the repair, which skips them.
proc antenna_nets { report } {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^Net: (\S+)} $line -> name] } {
      lappend nets $name
    }
  }
  close $file
  return $nets
}

set base_antennas [antenna_nets $reports/${eco}_antennas_base.log]
set route_args [list -output_drc $reports/${eco}_route_drc.rpt -verbose 1]
proc route { stage } {
  global eco block reports route_args base_antennas
  detailed_route {*}$route_args
  for { set round 1 } { $round <= 3 } { incr round } {
    check_antennas -report_file $reports/${eco}_antennas_${stage}_$round.log
    set hidden {}
    set own 0
    foreach name [antenna_nets $reports/${eco}_antennas_${stage}_$round.log] {
      if { $name ni $base_antennas } {
        incr own
      } else {
        lappend hidden [$block findNet $name]
      }
    }
    utl::info FLW 3722 "$stage, antenna round $round: $own nets violate, and [llength $hidden] violations of the base\
      are left as they were."
    if { $own == 0 } {
      break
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
}
route first

# Further rounds on extracted parasitics
# Each round repairs on the extraction of the route before it. On eco-11's
# base the first route left -1.81 ns and one such round -1.11 ns, since the
# nets that a round changes are estimated again. Rounds go on while setup
# misses and the round before gained at least 0.05 ns, up to the fourth,
# while the added, resized and moved cells are ten under the ECO's cell
# limit (140 for revision B's 150), so that its goal holds. Moved base cells
# count too: on release 1.2's base, round 4 of run revb-18 ended with 95
# added, 37 resized and 21 moved, 153 in all, and the stage wrote nothing.
# Slew on the nets that new cells drive
# With ECO_REPAIR_SLEW set, a round also runs while such a net misses the
# slew limit on the extraction. The first repair judges wires by its own
# estimate, which in ECO 1 read the 1,200 um wire of the far presetn
# buffer as within the limit, while signoff extracted 0.87 ns of slew on it
# (runs/eco1-16.rst).
set repair_slew [info exists ::env(ECO_REPAIR_SLEW)]
proc new_net_slew_misses { round } {
  global block before reports eco
  set file $reports/${eco}_slew_$round.rpt
  report_check_types -max_slew -violators -digits 3 > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set nets [dict create]
  foreach line $lines {
    if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name] } {
      if { [regexp {VIOLATED} $line] && ![regexp {^[^/\s]+\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line] } {
        utl::error FLW 3732 "Unparsed line in $file: $line"
      }
      continue
    }
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if { $inst == "NULL" || [$inst findITerm $pin_name] == "NULL" || [[$inst findITerm $pin_name] getNet] == "NULL" } {
      utl::error FLW 3733 "No pin $inst_name/$pin_name for a slew miss in $file."
    }
    set net [[$inst findITerm $pin_name] getNet]
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && ![dict exists $before [[$driver getInst] getName]] } {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Such a net's driver takes the largest size of its family up to 8. The
# round's repair leaves these nets alone where an antenna diode holds them,
# as on the far presetn wire.
proc upsize_slew_drivers { nets } {
  global db
  foreach net $nets {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size] } {
      continue
    }
    foreach candidate {8 6 4 2} {
      if { $candidate > $size && [$db findMaster ${family}_$candidate] != "NULL"
           && [lsearch -exact $::env(DONT_USE_CELLS) ${family}_$candidate] < 0 } {
        $inst swapMaster [$db findMaster ${family}_$candidate]
        utl::info FLW 3735 "[$inst getName] from $master to ${family}_$candidate for the slew of [$net getName]."
        break
      }
    }
  }
}

source [file join [file dirname [info script]] extract_copy.tcl]
set last_slack ""
for { set round 2 } { $round <= 4 } { incr round } {
  set spef $reports/${eco}_routed_[expr { $round - 1 }].spef
  extract_on_copy $spef
  read_spef -corner slow $spef
  if { $round == 2 } {
    report_merge_loop routed
  }
  # The command gives seconds.
  set slack [expr { [sta::worst_slack_cmd max] * 1e9 }]
  set new_count [new_cell_count]
  set resized_count [llength [resized_base_cells]]
  utl::info FLW 3728 "Before round $round: worst setup slack [format %.3f $slack] ns, $new_count new cells,\
    $resized_count base cells resized, [moved_base_count] base cells moved."
  set slew_misses [expr { $repair_slew ? [new_net_slew_misses $round] : {} }]
  set slew_nets [llength $slew_misses]
  if { $repair_slew } {
    utl::info FLW 3734 "Before round $round: $slew_nets nets of new cells over the slew limit."
  }
  if { ($slack >= 0 && $slew_nets == 0) || [counted_cells] >= $cell_limit - 10
       || ($slew_nets == 0 && $last_slack ne "" && $slack - $last_slack < 0.05) } {
    break
  }
  set last_slack $slack
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_new_logic 0.7
  size_base_gates [expr { $cell_limit - 10 }]
  upsize_slew_drivers $slew_misses
  place_new_cells
  destroy_wires $placed
  global_connect

  # The incremental route of round 4 on release 1.2's base stopped on
  # GRT-0116 after only 8 cells had been resized, and the stage then wrote
  # no database. Detailed routing resolves a few overflowed edges, and the
  # routing and DRC checks judge what is left.
  global_route -end_incremental -allow_congestion
  route round$round
}
check_antennas -report_file $reports/${eco}_antennas.log

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

# Cells added, resized, moved and removed, fill aside
set changes [dict create added {} resized {} moved {} removed {}]
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set after $name 1
  if { [string match sky130_fd_sc_hd__fill_* $master] } {
    continue
  }
  if { ![dict exists $before $name] } {
    dict lappend changes added $name
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient
  if { $master ne $old_master } {
    dict lappend changes resized $name
  }
  if { [$inst getLocation] ne $old_location || [$inst getOrient] ne $old_orient } {
    dict lappend changes moved $name
  }
}
dict for {name state} $before {
  if { ![dict exists $after $name] && ![string match sky130_fd_sc_hd__fill_* [lindex $state 0]] } {
    dict lappend changes removed $name
  }
}
set report [open $reports/${eco}_eco_cells.rpt w]
foreach kind {added resized moved removed} {
  puts $report "$kind [llength [dict get $changes $kind]]"
}
foreach kind {added resized moved removed} {
  foreach name [lsort [dict get $changes $kind]] {
    puts $report "$kind $name"
  }
}
foreach entry $scan_report {
  lassign $entry name clock leaf chain position neighbour next
  puts $report "register $name clock $clock leaf $leaf chain $chain position $position after $neighbour before $next"
}

# Fill that changed
# The new fill takes the base's names where a gap is unchanged, so only the
# gaps beside new and removed cells differ. signoff's frozen placement and
# clock_tree items leave fill out, so these lines are for the run record.
dict for {name state} $before {
  if { ![string match sky130_fd_sc_hd__fill_* [lindex $state 0]] } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] ne [lindex $state 0] || [$inst getLocation] ne [lindex $state 1] } {
    puts $report "fill_changed $name"
  }
}
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]] && ![dict exists $before [$inst getName]] } {
    puts $report "fill_added [$inst getName]"
  }
}
close $report
set diodes [llength [lsearch -all -glob [lmap name [dict get $changes added] { [[$block findInst $name] getMaster] getName }] \
  *__diode_*]]
set edited [expr { [llength [dict get $changes added]] - $diodes + [llength [dict get $changes resized]]
  + [llength [dict get $changes moved]] }]
utl::info FLW 3720 "[llength [dict get $changes added]] cells added ($diodes antenna diodes),\
  [llength [dict get $changes resized]] resized, [llength [dict get $changes moved]] moved,\
  [llength [dict get $changes removed]] removed: $edited count against the limit."
if { $edited > $cell_limit } {
  utl::error FLW 3721 "$edited cells added, resized or moved, more than $cell_limit."
}

# The second round's extraction stays out of the database, whose
# parasitics signoff extracts itself.
$block destroyParasitics [$block getNets]
write_db $::env(ECO_OUT)
# Netlist without fill, taps and other cells that have no signal pin
if { [info exists ::env(ECO_VERILOG)] } {
  set physical_only {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if { [llength [lmap mterm [$master getMTerms] { if { [$mterm getSigType] ne "SIGNAL" } continue; set mterm }]] == 0 } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(ECO_VERILOG)
}

# Merge loop after the change, extracted with the rules that signoff uses at ss
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $reports/${eco}_eco.spef
read_spef -corner slow $reports/${eco}_eco.spef
read_spef -corner fast $reports/${eco}_eco.spef
report_worst_slack -min -digits 3
report_tns -digits 3
report_merge_loop after
