# Net queries shared by scan_stitch.tcl and scripts/check_floorplan.tcl

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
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
    set master [[$inst getMaster] getName]
    if { [regexp {sdlclkp|dlclkp} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {__(clk)?(buf|inv)_|__clkdlybuf|__dlygate|__dlymetal} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

proc sink_iterms { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}


# Sinks of a net, looking through buffers and delay cells that the flow
# inserts (port buffers, hold repair)
proc buffered_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [sink_iterms $net] {
      set inst [$sink getInst]
      set output [$inst findITerm X]
      if { [regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
           && $output != "NULL" && [$output getNet] != "NULL" } {
        lappend nets [$output getNet]
      } else {
        lappend sinks $sink
      }
    }
  }
  return $sinks
}

# Ports a net reaches through such buffers
proc buffered_ports { net } {
  set ports {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach sink [sink_iterms $net] {
      set inst [$sink getInst]
      set output [$inst findITerm X]
      if { [regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
           && $output != "NULL" && [$output getNet] != "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
  return $ports
}
