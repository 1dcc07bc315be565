# CI check of one mode's SDC on the placed design: every name matches
# something, and there is no unconstrained endpoint, unclocked register or
# combinational loop. Environment: CHECK_DB, CHECK_SDC, SRAM_VIEWS.

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $::env(SRAM_VIEWS)/*.lib] {
  read_liberty $view
}
read_db $::env(CHECK_DB)

# Object queries that come back empty
# Each query command is wrapped while the SDC is read. A -quiet query may
# match nothing on purpose.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::checked_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command {}
  rename ::checked_$command ::$command
}

set failed 0
foreach query $::empty_queries {
  puts "Matches nothing: $query"
  incr failed
}
if { ![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks] } {
  puts "check_setup reports the problems above."
  incr failed
}
if { $failed } {
  puts "FAIL: $::env(CHECK_SDC) on $::env(CHECK_DB)"
  exit 1
}
puts "PASS: $::env(CHECK_SDC) on $::env(CHECK_DB)"
