# Last misses of the ECO'd base, on signoff's parasitics
#
# The ECO stage ends with a few slew misses that its repair does not see
# (run eco-11: 33 pins on 6 nets at ss) and setup misses of less than
# 0.1 ns. repair_design judges a net by its own wire estimate, which read
# a 700 um wire into a record macro's input buffer as fine while signoff
# extracted 0.33 pF and 1.03 ns of slew on it, and it leaves clock nets
# alone, such as the long wires from the SRAM clock buffers to the macro
# pins. This stage mends each net that misses the slew limit on the
# extracted parasitics by a rule, sizes gates for setup with more margin
# than the ECO stage, and routes again only what changed.

foreach name {ECO_IN ECO_OUT ECO_SPEF_DIR ECO_REPORTS ECO_RCX_RULES SRAM_VIEWS MSER_FLOW_SDC MSER_FUNC_SDC} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 3801 "$name is not set."
  }
}
set reports $::env(ECO_REPORTS)
file mkdir $reports
set trim_dir [file dirname [info script]]

# Corners, design, constraints and signoff's parasitics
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
source [file join $trim_dir set_rc.tcl]
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
set_dont_use [list {*}$::env(DONT_USE_CELLS)]
set block [ord::get_db_block]
set db [ord::get_db]

# The limit that signoff holds every pin to, and the level that the rules
# aim for, since a net routed again reads differently once extracted
set slew_limit 0.75
set slew_aim 0.68

proc slew_misses { stage } {
  global reports slew_limit
  set file $reports/trim_${stage}_slew.rpt
  report_check_types -max_slew -violators -digits 3 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack] } {
      if { $limit != $slew_limit && ![string match *u_sram/* $pin] } {
        utl::error FLW 3802 "$pin has a slew limit of $limit ns, not $slew_limit: the views are not the flow's."
      }
      lappend pins [list $pin $slew]
    } elseif { [regexp {VIOLATED} $line] } {
      utl::error FLW 3803 "Unparsed line in $file: $line"
    }
  }
  return $pins
}

proc report_state { stage } {
  utl::info FLW 3804 "$stage"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set misses [slew_misses $stage]
  utl::info FLW 3805 "$stage: [llength $misses] pins over $::slew_limit ns of slew"
  return $misses
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc iterm_point { iterm } {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Largest size of a driver's family, from the cells that the flow may use
proc larger_size { master_name } {
  global db
  if { ![regexp {^(sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv))_([0-9]+)$} $master_name -> family kind size] } {
    return ""
  }
  foreach candidate {16 12 8 6 4} {
    if { $candidate > $size && [$db findMaster ${family}_$candidate] != "NULL"
         && [lsearch -exact $::env(DONT_USE_CELLS) ${family}_$candidate] < 0 } {
      return ${family}_$candidate
    }
  }
  return ""
}

# Rules, one per net:
#  - loads farther than 500 um from the driver: a repeater half way between
#    the driver and the loads' centre, which takes every load (clkbuf_8 on a
#    clock net, buf_8 on others);
#  - a buffer or inverter driver with a larger size: that size;
#  - any other driver: a buf_8 beside it, which takes every load but the one
#    with the least setup slack, so that the worst path gains no stage.
set trim_count 0
set trim_log {}
proc mend_slew { misses } {
  global block db trim_count trim_log
  set nets [dict create]
  foreach miss $misses {
    lassign $miss pin_name slew
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      utl::error FLW 3806 "No driven net at $pin_name."
    }
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    set driver_point [iterm_point $driver]
    set loads {}
    set far 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if { $iterm == $driver || ![$iterm isInputSignal] } {
        continue
      }
      set point [iterm_point $iterm]
      lappend loads [list $iterm $point]
      set far [expr { max($far, [distance $driver_point $point]) }]
      set sum_x [expr { $sum_x + [lindex $point 0] }]
      set sum_y [expr { $sum_y + [lindex $point 1] }]
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set clock [expr { [$net getSigType] eq "CLOCK" }]
    set master [[$driver_inst getMaster] getName]
    set larger [larger_size $master]
    incr trim_count
    if { $far > [ord::microns_to_dbu 500] } {
      set centre [list [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
      set x [expr { ([lindex $driver_point 0] + [lindex $centre 0]) / 2 }]
      set y [expr { ([lindex $driver_point 1] + [lindex $centre 1]) / 2 }]
      set cell [expr { $clock ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__buf_8" }]
      insert_buffer -buffer_cell $cell -load_pins [lmap load $loads { [lindex $load 0] getName / }] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name trim_repeater_$trim_count -net_name trim_repeater_net_$trim_count
      # insert_buffer makes the names unique with a number of its own.
      set new_net [[lindex $loads 0 0] getNet]
      if { $clock } {
        $new_net setSigType CLOCK
      }
      lappend trim_log "$name: loads up to [expr { $far / 1000 }] um away, repeater\
        [[[$new_net getFirstOutput] getInst] getName] ($cell) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    } elseif { $larger ne "" } {
      $driver_inst swapMaster [$db findMaster $larger]
      lappend trim_log "$name: driver [$driver_inst getName] from $master to $larger"
    } else {
      set worst ""
      foreach load $loads {
        set pin [get_pins [[lindex $load 0] getName /]]
        set slack [get_property $pin slack_max]
        if { $worst eq "" || $slack < $worst_slack } {
          set worst [lindex $load 0]
          set worst_slack $slack
        }
      }
      set moved [lmap load $loads { expr { [lindex $load 0] == $worst ? [continue] : [lindex $load 0] } }]
      if { [llength $moved] == 0 } {
        set moved [list $worst]
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [lmap iterm $moved { $iterm getName / }] \
        -location [lmap value $driver_point { ord::dbu_to_microns $value }] \
        -buffer_name trim_buffer_$trim_count -net_name trim_buffer_net_$trim_count
      set new_net [[lindex $moved 0] getNet]
      lappend trim_log "$name: driver $master, buffer [[[$new_net getFirstOutput] getInst] getName] beside it\
        for [llength $moved] of [llength $loads] loads, [[$worst getInst] getName] stays"
    }
  }
}

# Macro outputs over their own capacitance limit
# The SRAM views limit each data output to 27.56 fF. On run full-17 one
# parent RAM output drove 30.19 fF at ss, because its only load sat 87 um
# away along the macro's edge with an antenna diode on the wire. Each such
# output gets a buf_4 at the pin that takes every load, so the macro drives
# a few microns of wire and one input.
proc mend_macro_outputs {} {
  global block reports trim_count trim_log
  set file $reports/trim_macro_capacitance.rpt
  report_check_types -max_capacitance -violators -digits 3 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if { ![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if { $iterm == "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal] } {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if { $load != $iterm && [$load isInputSignal] } {
        lappend loads [$load getName /]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    incr trim_count
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads \
      -location [lmap value [iterm_point $iterm] { ord::dbu_to_microns $value }] \
      -buffer_name trim_output_buffer_$trim_count -net_name trim_output_net_$trim_count
    lappend trim_log "$pin_name: buf_4 at the pin for [llength $loads] loads"
  }
}

# Parent RAM clock offset
# The parent hop (flood's find logic into u_parent's address and select
# pins) is the worst path of the base, while the RAM's read data reaches
# its registers with over 3 ns to spare at ss. A delay cell ahead of each
# of the RAM's two clock buffers clocks it about 0.8 ns later at ss and
# 0.35 ns at ff, where its input pins keep over 0.3 ns of hold
# (runs/full-8.rst). The skew check reports these pins as scheduled.
proc delay_parent_clock {} {
  global block trim_log
  set ram [$block findInst u_parent.u_sram]
  foreach pin_name {clk0 clk1} {
    set buffer [[[[$ram findITerm $pin_name] getNet] getFirstOutput] getInst]
    if { ![string match sram_clock_buffer_* [$buffer getName]] } {
      utl::error FLW 3809 "u_parent.u_sram/$pin_name is driven by [$buffer getName], not by an SRAM clock buffer."
    }
    set input [$buffer findITerm A]
    if { [string match parent_clock_delay_* [[[[$input getNet] getFirstOutput] getInst] getName]] } {
      continue
    }
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins [list [$input getName /]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name parent_clock_delay_$pin_name -net_name parent_clock_delay_net_$pin_name
    set net [$input getNet]
    $net setSigType CLOCK
    lappend trim_log "u_parent.u_sram/$pin_name: [[[$net getFirstOutput] getInst] getName] ahead of [$buffer getName]"
  }
}

# Record RAM clock offset
# Port 0 of the record RAMs only writes (flood reads records on port 1), and
# the writes from flood's merge and allocation logic into web0, csb0 and
# addr0 were the worst paths of run full-17a, 1.0 to 1.4 ns short at ss once
# routed. A later clk0 gives them that time and costs only hold margin on
# the same pins, 0.21 to 0.49 ns at ff there, which hold repair restores.
# Where the RAM's clock buffer also clocks flops, the pin first gets a
# buffer of its own, so that only the RAM moves.
proc delay_record_clocks {} {
  global block trim_log
  foreach name {u_rec0 u_rec1 u_rec2 u_rec3} {
    set ram [$block findInst $name.u_sram]
    set pin [$ram findITerm clk0]
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    if { ![regexp {^(sram|record)_clock_buffer_} [$buffer getName]] } {
      utl::error FLW 3810 "$name.u_sram/clk0 is driven by [$buffer getName], not by an SRAM clock buffer."
    }
    lassign [$buffer getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if { [llength [[$pin getNet] getITerms]] > 2 } {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list [$pin getName /]] -location $location \
        -buffer_name record_clock_buffer_$name -net_name record_clock_buffer_net_$name
      [$pin getNet] setSigType CLOCK
      set buffer [[[$pin getNet] getFirstOutput] getInst]
    }
    set input [$buffer findITerm A]
    if { [string match record_clock_delay_* [[[[$input getNet] getFirstOutput] getInst] getName]] } {
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins [list [$input getName /]] -location $location \
      -buffer_name record_clock_delay_$name -net_name record_clock_delay_net_$name
    [$input getNet] setSigType CLOCK
    lappend trim_log "$name.u_sram/clk0: record_clock_delay_$name ahead of [$buffer getName]"
  }
}

# Late port registers
# signoff holds every register on a port path within 0.5 ns of the mean
# clock arrival at ss. On full-8's ECO'd database the 64 descriptor output
# registers sit behind u_desc_queue's output gate and the three levels of
# tree below it, 0.57 to 0.60 ns after the mean (runs/eco-13.rst). A gate
# whose port registers come more than 0.3 ns late takes its clock from one
# level higher in the tree. That loads the higher net, which made the
# queue's own pointer and flag registers 0.11 ns later in run trim-13b, so
# ungated port registers more than 0.4 ns late get a leaf buffer of their
# own, fed from two levels above their leaf. Hung straight on the net one
# level up (trim-13c), they met the port limit but saw 369 ps of clock
# slew at tt, against 150.
proc is_register { inst } {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  expr { $pin != "NULL" && [get_property $pin is_register_clock] }
}

proc port_registers {} {
  global block
  set found [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net != "NULL" && [$net getSigType] eq "SIGNAL"
         && ![regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in.*)$} [$bterm getName]] } {
      lappend queue [list $net [$bterm getIoType] 0]
    }
  }
  set seen [dict create]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net direction depth
    set queue [lrange $queue 1 end]
    if { [dict exists $seen $direction [$net getName]] } {
      continue
    }
    dict set seen $direction [$net getName] 1
    if { $direction eq "OUTPUT" } {
      set driver [$net getFirstOutput]
      set insts [expr { $driver == "NULL" ? {} : [list [$driver getInst]] }]
    } else {
      set insts {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] } {
          continue
        }
        if { [is_register $inst] } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            dict set found [$inst getName] $inst
          }
          continue
        }
        lappend insts $inst
      }
    }
    foreach inst $insts {
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      if { [is_register $inst] } {
        dict set found [$inst getName] $inst
        continue
      }
      if { $depth >= 16 } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set next [$iterm getNet]
        if { $next == "NULL" || [$next getSigType] ne "SIGNAL" } {
          continue
        }
        if { ($direction eq "OUTPUT" && [$iterm isInputSignal]) || ($direction ne "OUTPUT" && [$iterm isOutputSignal]) } {
          lappend queue [list $next $direction [expr { $depth + 1 }]]
        }
      }
    }
  }
  return [dict values $found]
}

# With both corners loaded the early arrival is the fast corner's, so the
# late arrival (ss) alone is compared.
proc clock_pin_arrival { inst } {
  get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise
}

proc late_port_clock_pins {} {
  global block
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] || [get_name [lindex [get_property $pin clocks] 0]] ne "clk" } {
      continue
    }
    set total [expr { $total + [clock_pin_arrival $inst] }]
    incr count
  }
  set mean [expr { $total / $count }]

  # Gate of each port register, through clock buffers
  set late [dict create]
  set found {}
  foreach inst [port_registers] {
    set offset [expr { [clock_pin_arrival $inst] - $mean }]
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    while { $net != "NULL" && [$net getFirstOutput] != "NULL" } {
      set source [[$net getFirstOutput] getInst]
      set master [[$source getMaster] getName]
      if { [string match *__sdlclkp_* $master] || [string match *__dlclkp_* $master] } {
        dict lappend late [$source getName] $offset
        set gated 1
        break
      }
      if { ![regexp {__clkbuf_|__buf_} $master] } {
        break
      }
      set net [[$source findITerm A] getNet]
    }
    if { !$gated && $offset > 0.4 } {
      lappend found [list [$inst findITerm CLK] "port register [format %.3f $offset] ns after the mean" register]
    }
  }
  dict for {name offsets} $late {
    set offset [expr { [tcl::mathop::+ {*}$offsets] / [llength $offsets] }]
    if { $offset > 0.3 } {
      lappend found [list [[$block findInst $name] findITerm CLK] \
        "[llength $offsets] port registers [format %.3f $offset] ns after the mean" gate]
    }
  }
  return $found
}

proc upper_net { net } {
  set driver [[$net getFirstOutput] getInst]
  if { ![regexp {__clkbuf_} [[$driver getMaster] getName]] } {
    return NULL
  }
  return [[$driver findITerm A] getNet]
}

set raised_nets {}
set port_buffer_count 0
proc raise_port_clocks {} {
  global block trim_log raised_nets port_buffer_count
  set groups [dict create]
  foreach entry [late_port_clock_pins] {
    lassign $entry clock_pin reason kind
    set old_net [$clock_pin getNet]
    set name [[$clock_pin getInst] getName]
    if { $kind eq "register" } {
      dict lappend groups [$old_net getName] $clock_pin
      lappend trim_log "$name: $reason"
      continue
    }
    set new_net [upper_net $old_net]
    if { $new_net == "NULL" } {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $new_net
    lappend raised_nets $old_net $new_net
    lappend trim_log "$name: $reason, clock from [$new_net getName] in place of [$old_net getName]"
  }

  # One new leaf buffer for the late registers of each leaf
  dict for {leaf_name pins} $groups {
    set leaf [$block findNet $leaf_name]
    set upper [upper_net $leaf]
    set source [expr { $upper == "NULL" ? "NULL" : [upper_net $upper] }]
    if { $source == "NULL" } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name trim_port_clock_buffer_[incr port_buffer_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr { $sum_x / [llength $pins] }] [expr { $sum_y / [llength $pins] }]
    $buffer setPlacementStatus PLACED
    lappend raised_nets $leaf $source
    lappend trim_log "$leaf_name: $name from [$source getName] takes [llength $pins] late port registers"
  }
}

# One round: mend slew, size for setup and hold, legalize, route what changed
set route_args [list -output_drc $reports/trim_route_drc.rpt -verbose 1]
proc trim_round { round misses } {
  global block reports route_args trim_dir trim_log raised_nets

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if { $round == 1 } {
    delay_parent_clock
    delay_record_clocks
  }
  raise_port_clocks
  mend_slew $misses
  mend_macro_outputs
  # Sizing only: buffers added by setup repair have come out worse once
  # routed (runs/eco-7.rst). Round 2 of the ECO stage ended 0.08 ns short
  # of its 0.05 ns margin once routed, so the margin here is 0.2 ns.
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_buffering
  repair_timing -hold -hold_margin 0.05
  report_state "repaired_$round"

  source [file join $trim_dir tie_padding.tcl]
  detailed_placement
  check_placement -verbose

  set nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $raised_nets {
    dict set nets [$net getName] $net
  }
  set raised_nets {}
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 3807 "round $round: $changed cells added, resized or moved, [dict size $nets] nets to route again."
  foreach line $trim_log {
    utl::info FLW 3808 $line
  }
  set trim_log {}
  global_connect
  global_route -end_incremental

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route {*}$route_args
  for { set pass 1 } { $pass <= 3 && [check_antennas] } { incr pass } {
    repair_antennas
    detailed_route {*}$route_args
  }
}

source [file join $trim_dir extract_copy.tcl]
proc read_extraction { round } {
  global reports
  extract_on_copy $reports/trim_routed_$round.spef
  read_spef -corner slow $reports/trim_routed_$round.spef
  read_spef -corner fast $reports/trim_routed_$round.spef
  return [report_state "routed_$round"]
}

set misses [report_state start]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/trim_start_setup.rpt
trim_round 1 $misses
set misses [read_extraction 1]
# A second round when the first leaves misses on its new wires. The fast
# corner then times on the maximum extraction, which only adds margin to
# hold repair. Hold counts too: the record RAMs' delayed clk0 came out
# later once routed than its estimate, and run full-17a's first round left
# -0.22 ns of hold on u_rec3's data pins.
if { [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || [llength $misses] > 0
     || [llength [late_port_clock_pins]] > 0 } {
  trim_round 2 $misses
  read_extraction 2
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/trim_final_setup.rpt
check_antennas -report_file $reports/trim_antennas.log

filler_placement [list {*}$::env(FILL_CELLS)]
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
