# SRAM clock pins leave the net before the tree is built, so the tree
# builder gives them no macro tree of their own. post_cts.tcl hangs them on
# the register tree.
source [file join [file dirname [info script]] tie_padding.tcl]

global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [regexp {^clk[0-9]$} [[$iterm getMTerm] getName]] && $net != "NULL" } {
      lappend sram_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
utl::info FLW 3401 "[llength $sram_clock_pins] SRAM clock pins held out of the tree."

# Clock port buffers
# Each clock pin drives one strong buffer just inside the south edge, so the
# long wire to the root of the tree is driven by a cell, not by the port.
foreach clock_port {clk pclk} {
  set pin_box [[[ord::get_db_block] findBTerm $clock_port] getBBox]
  set x [ord::dbu_to_microns [$pin_box xCenter]]
  set y [expr { [ord::dbu_to_microns [$pin_box yMax]] + 15.0 }]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $clock_port -location [list $x $y] \
    -buffer_name ${clock_port}_port_buffer -net_name ${clock_port}_root

  # The tree builder skips a net driven by a buffer of its own kind (source
  # TIMING), which would leave the clock without a tree, so the port buffer
  # is marked as a netlist cell.
  set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  foreach iterm [$port_net getITerms] {
    [$iterm getInst] setSourceType NETLIST
  }
}
