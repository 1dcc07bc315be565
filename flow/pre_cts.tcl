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
