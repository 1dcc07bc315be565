# Timing and slew ECO on the routed database, with signoff's parasitics
#
# Repair works on the extraction that signoff times, so its last misses are
# mended on the routed layout: only new and resized cells are placed, the
# nets they touch are routed again, and every other wire stays.

foreach name {ECO_IN ECO_OUT ECO_SPEF_DIR ECO_REPORTS ECO_RCX_RULES SRAM_VIEWS MSER_FLOW_SDC MSER_FUNC_SDC} {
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

set block [ord::get_db_block]
set eco_dir [file dirname [info script]]

# Registers on branch nets
# The tree can leave a register on a net that also feeds clock buffers far
# apart (full-5: u_loader.beat_data[6] at 205 ps of clock slew at tt, on a
# 550 um branch). Such a register moves to the nearest leaf buffer on that net.
proc register_clock_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  expr { [$master getType] eq "CORE" && [[$iterm getMTerm] getSigType] eq "CLOCK"
         && ![string match *dlclkp* [$master getName]] }
}

proc leaf_buffer_output { inst } {
  if { ![string match *clkbuf* [[$inst getMaster] getName]] } {
    return ""
  }
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach load [$net getITerms] {
    if { [register_clock_pin $load] } {
      return $net
    }
  }
  return ""
}

proc move_branch_registers {} {
  global block
  set clock_moves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [register_clock_pin $iterm] } {
        lappend registers $iterm
      } elseif { [set leaf_net [leaf_buffer_output [$iterm getInst]]] ne "" } {
        lappend leaves [list [$iterm getInst] $leaf_net]
      }
    }
    if { [llength $leaves] == 0 } {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best_distance -1
      foreach leaf $leaves {
        lassign $leaf buffer leaf_net
        lassign [$buffer getLocation] leaf_x leaf_y
        set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best_distance $distance
          set best_net $leaf_net
        }
      }
      utl::info FLW 3605 "[[$iterm getInst] getName] moves from [$net getName] to [$best_net getName], [expr { $best_distance / 1000.0 }] um away."
      $iterm disconnect
      $iterm connect $best_net
      lappend clock_moves $net $best_net
    }
  }
  return $clock_moves
}

# One round: repair, legalize, reroute what changed
# Setup repair only sizes gates. On run full-4 an ECO that could also remove
# and clone buffers read -0.09 ns on the old wires and -0.88 ns once routed
# again (a nor2_8 left to drive 172 fF alone), and on run full-5 a
# split-load buf_1 drove 150 fF at 2.65 ns of slew once routed.
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}

proc eco_round { round } {
  global block reports route_args eco_dir

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  set moved_nets {}
  if { $round == 1 } {
    set moved_nets [move_branch_registers]
  }

  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_buffering
  repair_timing -hold -hold_margin 0.05
  report_state "repaired_$round"

  # Resized cells rarely fit between locked neighbours (full-4: cells moved
  # up to 216 um), so the legalizer may shift neighbours too.
  source [file join $eco_dir tie_padding.tcl]
  detailed_placement
  check_placement -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name]
         || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      lappend changed $inst
    }
  }

  set nets [dict create]
  foreach net $moved_nets {
    dict set nets [$net getName] $net
  }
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
  utl::info FLW 3603 "round $round: [llength $changed] cells added, resized or moved, [dict size $nets] nets to route again."
  global_connect
  global_route -end_incremental

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route {*}$route_args
  for { set pass 1 } { $pass <= 3 && [check_antennas] } { incr pass } {
    repair_antennas
    detailed_route {*}$route_args
  }
}

# Extraction with signoff's rules at ss
# It read within 5 ps of signoff's setup on run full-4 (revision B record).
source [file join $eco_dir extract_copy.tcl]

proc read_extraction { round } {
  global reports
  extract_on_copy $reports/eco_routed_$round.spef
  read_spef -corner slow $reports/eco_routed_$round.spef
  read_spef -corner fast $reports/eco_routed_$round.spef
  report_state "routed_$round"
}

eco_round 1
read_extraction 1

# A second round when the first leaves misses on its new wires. The fast
# corner then times on the maximum extraction, which only adds margin to
# hold repair.
if { [sta::worst_slack_cmd max] < 0 } {
  eco_round 2
  read_extraction 2
}
check_antennas -report_file $reports/eco_antennas.log

filler_placement [list {*}$::env(FILL_CELLS)]
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
