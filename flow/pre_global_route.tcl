# Global-route layer adjustments, set here because the placer would read
# them too. Lighter use of met1 and met2 halved detailed routing on sky130hd.
source [file join [file dirname [info script]] tie_padding.tcl]

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock met3-$::env(MAX_ROUTING_LAYER)

# Repair after global routing leaves room for the longer detailed routes
# and the antenna diodes: run full-2 ended with 608 slew misses at ss.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20

# SRAM inputs
# In run full-4 single buf_12 drivers sat up to 1.1 mm from SRAM input
# pins, and routes round the record cluster ran up to 2.9 mm. Those wires
# broke the slew limit at the record macros' data pins and the antenna rule
# on met5 at them. Every SRAM input driven from farther away than 60 um
# gets a buffer in front of its pin, so the last wire is short and on low
# metal.
set block [ord::get_db_block]
set pin_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] == "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set pin_x [[$iterm getBBox] xCenter]
    set pin_y [[$iterm getBBox] yCenter]
    if { abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= [ord::microns_to_dbu 60] } {
      continue
    }

    # Just outside the macro edge nearest to the pin
    set gap [ord::microns_to_dbu 6]
    set edges [list \
      [list [expr { $pin_x - [$macro_box xMin] }] [expr { [$macro_box xMin] - $gap - [ord::microns_to_dbu 4] }] $pin_y] \
      [list [expr { [$macro_box xMax] - $pin_x }] [expr { [$macro_box xMax] + $gap }] $pin_y] \
      [list [expr { $pin_y - [$macro_box yMin] }] $pin_x [expr { [$macro_box yMin] - $gap - [ord::microns_to_dbu 2.72] }]] \
      [list [expr { [$macro_box yMax] - $pin_y }] $pin_x [expr { [$macro_box yMax] + $gap }]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    incr pin_buffers
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list [$iterm getName /]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_input_buffer_$pin_buffers -net_name sram_input_net_$pin_buffers
  }
}
utl::info FLW 3501 "$pin_buffers SRAM input pins buffered at the pin."

detailed_placement
check_placement -verbose
global_connect
