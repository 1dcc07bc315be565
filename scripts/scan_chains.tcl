# Traces the scan chains of a placed or routed mser database and writes the
# chain list and netlist for the shift simulation. Run from the project root,
# optionally with SCAN_DB (database) and SCAN_DIR (output folder).

source flow/scan_common.tcl

set db_file build/mser/final.odb
if { [info exists ::env(SCAN_DB)] } {
  set db_file $::env(SCAN_DB)
}
set out_dir build/mser/scan
if { [info exists ::env(SCAN_DIR)] } {
  set out_dir $::env(SCAN_DIR)
}
file mkdir $out_dir

set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

read_db $db_file
set block [ord::get_db_block]

# Port behind a net, looking back through buffers and delay cells
proc source_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_pins { net } {
  set pins {}
  foreach sink [buffered_sinks $net] {
    if { [[$sink getMTerm] getName] == "SCD" } {
      lappend pins $sink
    }
  }
  return $pins
}

proc scan_ports { net } {
  return [lsearch -all -inline -glob [buffered_ports $net] {scan_out*}]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

# Scan flops
# Cells without signal pins (taps, fill, decap) are left out of the netlist.
set clock_of {}
set physical {}
set bad_enable 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$} [$master getName]] } {
    if { $plain_flops < 5 } {
      fail "[name $inst] ([$master getName]) has no scan input"
    }
    incr plain_flops
  }
  if { ![dict exists $physical [$master getName]] } {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK ANALOG} } {
        incr signals
      }
    }
    dict set physical [$master getName] [expr { $signals == 0 }]
  }
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set clock_net [pin_net $inst CLK]
  set root ""
  if { $clock_net != "NULL" } {
    set root [clock_root $clock_net]
  }
  dict set clock_of $inst $root

  set enable_net [pin_net $inst SCE]
  if { $enable_net == "NULL" || [source_port $enable_net] != "scan_en" } {
    if { $bad_enable < 5 } {
      fail "[name $inst] has SCE off scan_en"
    }
    incr bad_enable
  }
}
if { $plain_flops > 5 } {
  fail "[expr { $plain_flops - 5 }] more flops have no scan input"
}
if { $bad_enable > 5 } {
  fail "[expr { $bad_enable - 5 }] more scan flops have SCE off scan_en"
}
puts "[dict size $clock_of] scan flops"

# Chains
# Each step follows the last Q net (or scan_in) through buffers to exactly
# one SCD pin, until the net reaches scan_out and no SCD pin.
set position_of {}
set chains {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set wanted [expr { $chain < 7 ? "clk" : "pclk" }]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last_name "scan_in\[$chain\]"
  set flops {}
  set clock_errors 0
  while { 1 } {
    if { $net == "NULL" } {
      fail "chain $chain is broken at $last_name, which drives no net"
      break
    }
    set pins [scan_pins $net]
    set ports [scan_ports $net]
    if { [llength $pins] == 0 } {
      if { $ports == [list "scan_out\[$chain\]"] && [llength $flops] == 0 } {
        fail "chain $chain has no flops"
      } elseif { $ports == [list "scan_out\[$chain\]"] } {
        dict set chains $chain $flops
      } elseif { [llength $ports] == 0 } {
        fail "chain $chain is broken after $last_name at position [llength $flops]"
      } else {
        fail "chain $chain runs from scan_in\[$chain\] to [join $ports {, }]"
      }
      break
    }
    if { [llength $pins] > 1 || [llength $ports] > 0 } {
      set loads {}
      foreach pin $pins {
        lappend loads [name [$pin getInst]]
      }
      fail "chain $chain forks after $last_name into [join [concat $loads $ports] {, }]"
      break
    }

    set flop [[lindex $pins 0] getInst]
    if { [dict exists $position_of $flop] } {
      fail "[name $flop] is reached again by chain $chain after $last_name (already on [dict get $position_of $flop])"
      break
    }
    lappend flops $flop
    dict set position_of $flop "chain $chain position [llength $flops]"
    if { [dict get $clock_of $flop] != $wanted } {
      if { $clock_errors < 5 } {
        fail "chain $chain position [llength $flops] [name $flop] is on '[dict get $clock_of $flop]', not $wanted"
      }
      incr clock_errors
    }
    set last_name [name $flop]
    set net [pin_net $flop Q]
  }
  if { $clock_errors > 5 } {
    fail "chain $chain has [expr { $clock_errors - 5 }] more flops off $wanted"
  }
}

# Flops on no chain
set orphans 0
dict for {inst root} $clock_of {
  if { ![dict exists $position_of $inst] } {
    if { $orphans < 5 } {
      fail "[name $inst] is on no chain"
    }
    incr orphans
  }
}
if { $orphans > 5 } {
  fail "[expr { $orphans - 5 }] more scan flops are on no chain"
}

# Chain ends
# A chain must not end on a flop whose only functional load is the D pin of
# one flop on the same clock (a synchronizer's first stage), because the
# scan_out load would then sit on that node.
dict for {chain flops} $chains {
  set last [lindex $flops end]
  set q [pin_net $last Q]
  set loads {}
  foreach sink [buffered_sinks $q] {
    if { [[$sink getMTerm] getName] != "SCD" } {
      lappend loads $sink
    }
  }
  set other_ports [lsearch -all -inline -not -glob [buffered_ports $q] {scan_out*}]
  set q_n [pin_net $last Q_N]
  if { [llength $loads] != 1 || [llength $other_ports] > 0 || $q_n != "NULL" } {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if { [[$load getMTerm] getName] == "D" && [dict exists $clock_of $next]
       && [dict get $clock_of $next] == [dict get $clock_of $last] } {
    fail "chain $chain ends on [name $last], which only feeds D of [name $next]"
  }
}

# Chain list
set list_file [open $out_dir/scan_chains.txt w]
puts $list_file "# chain position instance clock"
dict for {chain flops} $chains {
  set position 0
  foreach flop $flops {
    incr position
    puts $list_file "$chain $position [name $flop] [dict get $clock_of $flop]"
  }
  puts [format "chain %d: %5d flops on %-4s first %s last %s" $chain [llength $flops] \
    [dict get $clock_of [lindex $flops 0]] [name [lindex $flops 0]] [name [lindex $flops end]]]
}
close $list_file

write_verilog -remove_cells [dict keys [dict filter $physical value 1]] $out_dir/mser_scan.v

if { $failures > 0 } {
  puts "scan chains: $failures failures"
  exit 1
}
puts "scan chains: [dict size $position_of] flops on [dict size $chains] chains"
