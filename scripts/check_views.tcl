# Hand-off abstract and one corner's timing model against the port table and a mode's budgets

set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass { message } {
  puts "ok:   $message"
}

proc give_up { message } {
  puts "FAIL: $message"
  puts "check_views: cannot run"
  exit 1
}

# Inputs
foreach name {VIEWS_DIR VIEWS_CORNER VIEWS_SDC FLOW_HOME PDK_ROOT} {
  if { ![info exists ::env($name)] } {
    give_up "$name is not set"
  }
}
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set sdc_file $::env(VIEWS_SDC)

# Corner library and nominal conditions
set corners {
  slow {sky130_fd_sc_hd__ss_100C_1v60 1.60 100}
  fast {sky130_fd_sc_hd__ff_n40C_1v95 1.95 -40}
}
if { ![dict exists $corners $corner] } {
  give_up "VIEWS_CORNER is '$corner', not one of [dict keys $corners]"
}
lassign [dict get $corners $corner] cell_lib_name nominal_voltage nominal_temperature
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib_name.lib
set tech_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set lef_file [file join $views mser.lef]
set lib_file [file join $views mser_$corner.lib]
foreach file [list doc/interface.rst flow/config.mk $sdc_file $tech_lef $cell_lib $lef_file $lib_file] {
  if { ![file readable $file] } {
    give_up "cannot read $file"
  }
}

proc read_text { file } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Port table
# Columns are taken from the table's border line, so an empty clock cell
# stays empty.
set lines [split [read_text doc/interface.rst] "\n"]
set start -1
for { set index 0 } { $index < [llength $lines] - 1 } { incr index } {
  if { [lindex $lines $index] == "Ports" && [regexp {^-+$} [lindex $lines [expr { $index + 1 }]]] } {
    set start [expr { $index + 2 }]
    break
  }
}
if { $start < 0 } {
  give_up "doc/interface.rst has no Ports section"
}
while { $start < [llength $lines] && ![regexp {^=+( +=+)+$} [lindex $lines $start]] } {
  incr start
}
if { $start >= [llength $lines] } {
  give_up "the Ports section of doc/interface.rst has no table"
}
set border [lindex $lines $start]
set spans {}
foreach match [regexp -all -inline -indices {=+} $border] {
  lappend spans [lindex $match 0] [lindex $match 1]
}
set header {}
foreach {first last} $spans {
  lappend header [string trim [string range [lindex $lines [expr { $start + 1 }]] $first $last]]
}
foreach column {port dir width clock edge} {
  if { $column ni $header } {
    give_up "the port table of doc/interface.rst has no '$column' column"
  }
}

set table {}
set row [expr { $start + 3 }]
while { $row < [llength $lines] && [lindex $lines $row] != $border } {
  set line [lindex $lines $row]
  set fields {}
  foreach column $header {first last} $spans {
    if { $column == [lindex $header end] } {
      set last end
    }
    dict set fields $column [string trim [string range $line $first $last]]
  }
  if { [regexp {^``(\w+)``$} [dict get $fields port] -> name] } {
    dict set table $name $fields
  }
  incr row
}
if { $row >= [llength $lines] || [dict size $table] == 0 } {
  give_up "the port table of doc/interface.rst is empty or not closed"
}

# Bit names of each port
set bits {}
set direction {}
dict for {name fields} $table {
  set width [dict get $fields width]
  if { ![string is integer -strict $width] || $width < 1 } {
    give_up "port $name has width '$width' in doc/interface.rst"
  }
  if { [dict get $fields dir] ni {in out} } {
    give_up "port $name has direction '[dict get $fields dir]' in doc/interface.rst"
  }
  if { [dict get $fields edge] ni {west east south north} } {
    give_up "port $name has edge '[dict get $fields edge]' in doc/interface.rst"
  }
  if { $width == 1 } {
    dict set bits $name $name
  } else {
    set members {}
    for { set bit 0 } { $bit < $width } { incr bit } {
      lappend members "$name\[$bit\]"
    }
    dict set bits $name $members
  }
  foreach bit [dict get $bits $name] {
    dict set direction $bit [dict get $fields dir]
  }
}
set all_bits [dict keys $direction]
pass "[dict size $table] ports, [llength $all_bits] bits in doc/interface.rst"

# Die size from the flow settings
set settings {}
foreach line [split [read_text flow/config.mk] "\n"] {
  if { [regexp {^(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*([0-9.]+)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
foreach name {CORE_WIDTH CORE_HEIGHT CORE_LEFT CORE_BOTTOM} {
  if { ![dict exists $settings $name] } {
    give_up "flow/config.mk sets no $name"
  }
}
set die_width [expr { 2 * [dict get $settings CORE_LEFT] + [dict get $settings CORE_WIDTH] }]
set die_height [expr { 2 * [dict get $settings CORE_BOTTOM] + [dict get $settings CORE_HEIGHT] }]

# Abstract
read_lef $tech_lef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $lef_file
set db [ord::get_db]
set master [$db findMaster mser]
if { $master == "NULL" } {
  give_up "$lef_file has no macro mser"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set block_width [$master getWidth]
set block_height [$master getHeight]
set size [format "%.2f x %.2f um" [expr { double($block_width) / $dbu }] [expr { double($block_height) / $dbu }]]
if { [$master getType] != "BLOCK" } {
  fail "LEF macro mser is of class [$master getType], not BLOCK"
}
if { abs(double($block_width) / $dbu - $die_width) < 0.005 && abs(double($block_height) / $dbu - $die_height) < 0.005 } {
  pass "LEF macro mser, $size, the die of flow/config.mk"
} else {
  fail [format "LEF macro mser is %s, flow/config.mk gives a die of %.2f x %.2f um" $size $die_width $die_height]
}

# Edges that a pin's shapes touch
proc edges_of { mterm layers_name } {
  global block_width block_height
  upvar $layers_name layers
  set edges {}
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set layers [[$box getTechLayer] getName] 1
      if { [$box xMin] <= 0 } { dict set edges west 1 }
      if { [$box xMax] >= $block_width } { dict set edges east 1 }
      if { [$box yMin] <= 0 } { dict set edges south 1 }
      if { [$box yMax] >= $block_height } { dict set edges north 1 }
    }
  }
  set layers [lsort [dict keys $layers]]
  return [lsort [dict keys $edges]]
}

set lef_directions {in INPUT out OUTPUT}
set before $failures
set on_edge {}
set mterms {}
foreach mterm [$master getMTerms] {
  dict set mterms [$mterm getName] $mterm
}
dict for {name fields} $table {
  foreach bit [dict get $bits $name] {
    if { ![dict exists $mterms $bit] } {
      fail "LEF has no pin $bit"
      continue
    }
    set mterm [dict get $mterms $bit]
    set expected [dict get $lef_directions [dict get $fields dir]]
    if { [$mterm getIoType] != $expected } {
      fail "LEF pin $bit is [$mterm getIoType], doc/interface.rst says $expected"
    }
    if { [$mterm getSigType] in {POWER GROUND} } {
      fail "LEF pin $bit is a [$mterm getSigType] pin"
    }
    set edges [edges_of $mterm layers]
    if { $edges != [list [dict get $fields edge]] } {
      fail "LEF pin $bit is on the [expr { $edges == {} ? {inside} : [join $edges { and }] }] edge, doc/interface.rst says [dict get $fields edge]"
    } else {
      dict incr on_edge [dict get $fields edge]
    }
  }
}
dict for {name mterm} $mterms {
  if { ![dict exists $direction $name] && $name ni {VPWR VGND} } {
    fail "LEF pin $name is not in doc/interface.rst"
  }
}
if { $failures == $before } {
  set counts {}
  dict for {edge count} $on_edge {
    lappend counts "$count $edge"
  }
  pass "[llength $all_bits] signal pins in the LEF with their directions, widths and edges ([join $counts {, }])"
}

# Supply straps
foreach {name type} {VPWR POWER VGND GROUND} {
  if { ![dict exists $mterms $name] } {
    fail "LEF has no supply pin $name"
    continue
  }
  set mterm [dict get $mterms $name]
  set edges [edges_of $mterm layers]
  if { [$mterm getSigType] != $type } {
    fail "LEF pin $name is [$mterm getSigType], not $type"
  } elseif { $layers != {met4 met5} } {
    fail "LEF pin $name has shapes on [join $layers {, }], not on met4 and met5"
  } elseif { [llength $edges] != 4 } {
    fail "LEF pin $name reaches the [join $edges {, }] edges only"
  } else {
    pass "LEF supply pin $name ($type) on met4 and met5, on all four edges"
  }
}

# Timing model
read_liberty $cell_lib
read_liberty $lib_file
set cell [sta::find_liberty_cell mser]
if { $cell == "NULL" } {
  give_up "$lib_file has no cell mser"
}

# The model's nominal conditions and clock insertion delays are read from
# the text, because the timer does not give the values of clock tree arcs.
# Only the rising edge counts, since every register takes it.
set nominal {}
set insertion {}
set pin ""
set kind ""
set rising 0
foreach line [split [read_text $lib_file] "\n"] {
  if { [regexp {^\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)} $line -> name value] } {
    dict set nominal $name $value
  }
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set kind ""
    set rising 0
  }
  regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind
  if { $kind != "" && [regexp {^\s*cell_rise} $line] } {
    set rising 1
  }
  if { $rising && [regexp {values\("([-0-9.]+)"\)} $line -> value] } {
    dict set insertion $pin $kind $value
    set kind ""
    set rising 0
  }
}
if { ![dict exists $nominal voltage] || ![dict exists $nominal temperature] } {
  fail "$lib_file gives no nominal voltage or temperature"
} elseif { abs([dict get $nominal voltage] - $nominal_voltage) > 0.001 || abs([dict get $nominal temperature] - $nominal_temperature) > 0.001 } {
  fail "$lib_file is characterized at [dict get $nominal voltage] V, [dict get $nominal temperature] C, not the $corner corner ($nominal_voltage V, $nominal_temperature C)"
} else {
  pass "Liberty model mser at $nominal_voltage V, $nominal_temperature C"
}

set lib_ports {}
set iterator [$cell liberty_port_iterator]
while { [$iterator has_next] } {
  set port [$iterator next]
  dict set lib_ports [$port name] $port
}
$iterator finish

set lib_directions {in input out output}
set before $failures
dict for {name fields} $table {
  if { ![dict exists $lib_ports $name] } {
    fail "Liberty has no pin $name"
    continue
  }
  set port [dict get $lib_ports $name]
  set width [dict get $fields width]
  if { $width == 1 && [$port is_bus] } {
    fail "Liberty pin $name is a bus, doc/interface.rst gives one bit"
  } elseif { $width > 1 } {
    set members {}
    if { [$port is_bus] } {
      set iterator [$port member_iterator]
      while { [$iterator has_next] } {
        lappend members [[$iterator next] name]
      }
      $iterator finish
    }
    if { [lsort $members] != [lsort [dict get $bits $name]] } {
      fail "Liberty bus $name has [llength $members] bits, doc/interface.rst gives $width"
    }
  }
  set expected [dict get $lib_directions [dict get $fields dir]]
  if { [sta::liberty_port_direction $port] != $expected } {
    fail "Liberty pin $name is [sta::liberty_port_direction $port], doc/interface.rst says $expected"
  }
}
dict for {name port} $lib_ports {
  if { ![dict exists $table $name] && $name ni {VPWR VGND} } {
    fail "Liberty pin $name is not in doc/interface.rst"
  }
}
if { $failures == $before } {
  pass "[dict size $table] ports in the Liberty with their directions and widths"
}
foreach name {VPWR VGND} {
  if { [dict exists $lib_ports $name] } {
    pass "Liberty supply pin $name"
  } else {
    fail "Liberty has no supply pin $name"
  }
}

# Port budgets of the mode
# The SDC runs in a safe interpreter whose commands only record the
# clocks, delays, drivers, loads and case values. Everything else in it is
# ignored, the helper that it sources included.
set recorder [interp create -safe]
$recorder eval {
  set clocks {}
  set delays {}
  set cases {}
  set uncertainty {}
  proc unknown { args } { return "" }
  proc source { args } {}
  proc get_ports { patterns } { return [list ports $patterns] }
  proc get_clocks { names } { return $names }
  proc all_clocks {} { return * }
  proc all_inputs {} { return [list ports *inputs*] }
  proc all_outputs {} { return [list ports *outputs*] }
  proc at_mean_arrival { clock } { return [list -clock $clock] }
  proc options { words } {
    set found {}
    set rest {}
    for { set index 0 } { $index < [llength $words] } { incr index } {
      set word [lindex $words $index]
      if { $word in {-name -period -clock -lib_cell -pin -reference_pin -waveform} } {
        dict set found $word [lindex $words [incr index]]
      } elseif { [string match -* $word] && ![string is double -strict $word] } {
        dict set found $word 1
      } else {
        lappend rest $word
      }
    }
    return [list $found $rest]
  }
  proc create_clock { args } {
    lassign [options $args] found rest
    lappend ::clocks [list [dict get $found -name] [dict get $found -period] [lindex $rest end 1]]
  }
  proc set_clock_uncertainty { args } {
    lassign [options $args] found rest
    foreach side {-setup -hold} {
      if { [dict exists $found $side] } {
        dict set ::uncertainty $side [lindex $rest 0]
      }
    }
  }
  proc port_delay { kind words } {
    lassign [options $words] found rest
    foreach side {-max -min} {
      if { [dict exists $found $side] || !([dict exists $found -max] || [dict exists $found -min]) } {
        lappend ::delays [list $kind [dict get $found -clock] $side [lindex $rest 0] [lindex $rest 1 1]]
      }
    }
  }
  proc set_input_delay { args } { port_delay input $args }
  proc set_output_delay { args } { port_delay output $args }
  proc set_driving_cell { args } {
    lassign [options $args] found rest
    set ::driver [list [dict get $found -lib_cell] [dict get $found -pin]]
  }
  proc set_load { args } {
    lassign [options $args] found rest
    set ::load [lindex $rest 0]
  }
  proc set_case_analysis { value ports } { lappend ::cases [list $value [lindex $ports 1]] }
}
if { [catch { $recorder eval [read_text $sdc_file] } message] } {
  give_up "$sdc_file: $message"
}
foreach name {clocks delays cases uncertainty} {
  set $name [$recorder eval [list set $name]]
}
foreach name {driver load} {
  if { ![$recorder eval [list info exists $name]] } {
    give_up "$sdc_file sets no $name"
  }
  set $name [$recorder eval [list set $name]]
}
interp delete $recorder
foreach side {-setup -hold} {
  if { ![dict exists $uncertainty $side] } {
    give_up "$sdc_file sets no $side uncertainty"
  }
}
if { [llength $clocks] == 0 || [llength $delays] == 0 } {
  give_up "$sdc_file creates no clock or sets no port delay"
}

# SDC port patterns on the table's bits
proc matching { patterns } {
  global all_bits direction
  set found {}
  foreach pattern $patterns {
    set hits {}
    foreach bit $all_bits {
      if { $pattern == "*inputs*" && [dict get $direction $bit] == "in"
           || $pattern == "*outputs*" && [dict get $direction $bit] == "out"
           || [string match [string map {[ \\[ ] \\]} $pattern] $bit] } {
        lappend hits $bit
      }
    }
    if { $hits == {} } {
      fail "SDC port pattern '$pattern' matches no port of doc/interface.rst"
    }
    lappend found {*}$hits
  }
  return $found
}

# Period and source port of each clock
set periods {}
set sources {}
foreach clock $clocks {
  lassign $clock name period ports
  set found [matching $ports]
  if { [llength $found] != 1 } {
    give_up "$sdc_file creates clock $name on [llength $found] ports"
  }
  dict set periods $name $period
  dict set sources $name [lindex $found 0]
}

# Delays and clock of each budgeted bit
set budget {}
set port_clock {}
foreach delay $delays {
  lassign $delay kind clock side value ports
  foreach bit [matching $ports] {
    if { [dict get $direction $bit] != [expr { $kind == "input" ? "in" : "out" }] } {
      fail "SDC sets an $kind delay on $bit, which is an [dict get $direction $bit]put"
    }
    dict set budget $bit $side $value
    dict set port_clock $bit $clock
  }
}
set before $failures
dict for {name fields} $table {
  set clock [dict get $fields clock]
  foreach bit [dict get $bits $name] {
    if { $clock != "" && ![dict exists $port_clock $bit] } {
      fail "$sdc_file gives $bit no budget, doc/interface.rst clocks it on $clock"
    } elseif { $clock != "" && [dict get $port_clock $bit] != $clock } {
      fail "$sdc_file budgets $bit on [dict get $port_clock $bit], doc/interface.rst clocks it on $clock"
    } elseif { [dict exists $budget $bit] && [dict size [dict get $budget $bit]] != 2 } {
      fail "$sdc_file gives $bit only a [dict keys [dict get $budget $bit]] delay"
    }
  }
}
if { $failures == $before } {
  pass "[dict size $budget] bits budgeted in $sdc_file on the clocks of doc/interface.rst"
}

# Timing arcs
# Write data above bit 10 reaches no register, and read data bits 31:16
# come only from VERSION, whose zero bits there are tied low. These bits
# have no arc.
set unloaded {}
for { set bit 11 } { $bit < 32 } { incr bit } {
  lappend unloaded "apb_pwdata\[$bit\]"
}
foreach bit {18 19 21 23 25 28 29 31} {
  lappend unloaded "apb_prdata\[$bit\]"
}

# Arcs by pin: checks from a clock, launches from a clock, paths from an input
set checks {}
set launches {}
set through {}
set tree {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  set to [[$arc_set to] name]
  if { [$arc_set from] == "NULL" } {
    if { [regexp {clock tree path} $role] } {
      dict set tree $to [lindex $role 0] 1
    }
    continue
  }
  set from [[$arc_set from] name]
  switch -- $role {
    setup - hold { dict set checks $to $from $role 1 }
    recovery - removal { dict set checks $to $from $role 1 }
    "Reg Clk to Q" { dict set launches $to $from 1 }
    combinational { dict set through $to $from 1 }
  }
}

set before $failures
dict for {name port} $sources {
  if { ![get_property [get_lib_pins mser/$port] is_clock] } {
    fail "Liberty pin $port is not a clock"
  }
  if { ![dict exists $tree $port min] || ![dict exists $tree $port max] || ![dict exists $insertion $port min] || ![dict exists $insertion $port max] } {
    give_up "Liberty pin $port has no clock tree insertion delay"
  }
}
foreach bit $all_bits {
  if { ![dict exists $port_clock $bit] || $bit in $unloaded } {
    continue
  }
  set clock [dict get $port_clock $bit]
  set clock_pin [dict get $sources $clock]
  if { [dict get $direction $bit] == "in" } {
    foreach role {setup hold} {
      if { ![dict exists $checks $bit $clock_pin $role] } {
        fail "Liberty has no $role arc from $clock_pin to $bit"
      }
    }
    if { [dict exists $checks $bit] } {
      foreach other [dict keys [dict get $checks $bit]] {
        if { $other != $clock_pin } {
          fail "Liberty checks $bit against $other, its budget is on $clock"
        }
      }
    }
  } else {
    set timed [dict exists $launches $bit $clock_pin]
    if { [dict exists $through $bit] } {
      foreach input [dict keys [dict get $through $bit]] {
        if { [dict exists $port_clock $input] && [dict get $port_clock $input] == $clock } {
          set timed 1
        }
      }
    }
    if { !$timed } {
      fail "Liberty has no arc from $clock_pin or a $clock input to $bit"
    }
    if { [dict exists $launches $bit] } {
      foreach other [dict keys [dict get $launches $bit]] {
        if { $other != $clock_pin } {
          fail "Liberty launches $bit from $other, its budget is on $clock"
        }
      }
    }
  }
}

# Resets against the clocks of their synchronizers
# presetn also enters the clk domain through u_apb_reset_seen.
set reset_clocks {rst_n clk presetn {pclk clk}}
if { [info exists ::env(VIEWS_RESET_CLOCKS)] && $::env(VIEWS_RESET_CLOCKS) ne "" } {
  set reset_clocks $::env(VIEWS_RESET_CLOCKS)
}
foreach {reset clock_pins} $reset_clocks {
  foreach clock_pin $clock_pins {
    if { ![dict exists $checks $reset $clock_pin] } {
      fail "Liberty has no arc from $clock_pin to $reset"
    }
  }
  if { [dict exists $checks $reset] && [lsort [dict keys [dict get $checks $reset]]] != [lsort $clock_pins] } {
    fail "Liberty checks $reset against [join [dict keys [dict get $checks $reset]] { and }], not [join $clock_pins { and }]"
  }
}
if { $failures == $before } {
  pass "timing arcs for every budgeted bit on its own clock, [llength $unloaded] unloaded APB data bits without"
}

# Budgets in context
#
# The model's setup S and clock-to-output C count from the clock at the
# block's pin, and each register adds its own insertion delay inside. The
# budgets count from the mean arrival of the clock at the block's
# registers, so the SoC's interface flops are taken to be clocked L later
# than the pin, where L is the mean register arrival from the hand-off. With
# period T, setup uncertainty U and the outside's share B of each path:
#
#   input     L + B + S + U <= T
#   output    C + B + U <= T + L
#   through   B(in) + D + B(out) + U <= T   (L cancels)
#
# and for hold, with minimum budget b and hold uncertainty u, L + b >= H + u
# at an input of hold margin H, and C(min) + b >= L + u at an output. The
# timer does this with a virtual clock of latency L for the outside,
# against the port drivers and loads of the SDC. The model carries no OCV
# derate, so these margins are a little wider than signoff's.
set wrapper_ports {}
set wrapper_lines {}
set wrapper_pins {}
dict for {name fields} $table {
  lappend wrapper_ports $name
  set width [dict get $fields width]
  set range [expr { $width > 1 ? "\[[expr { $width - 1 }]:0\] " : "" }]
  lappend wrapper_lines "  [dict get {in input out output} [dict get $fields dir]] $range$name;"
  lappend wrapper_pins "    .$name\($name\)"
}
set channel [file tempfile wrapper_file check_views.v]
puts $channel "module mser_context ([join $wrapper_ports {, }]);"
puts $channel [join $wrapper_lines "\n"]
puts $channel "  mser u_mser (\n[join $wrapper_pins ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper_file
file delete $wrapper_file
link_design mser_context

# Mean register arrival
# The model's insertion range also spans the SRAM clock pins that the flow
# clocks late on purpose (up to 1.8 ns after the mean at ss), so its middle
# is not the registers' mean. The hand-off gives the mean of each clock in a
# file for each corner.
set arrival_file $views/clock_arrival_$corner.txt
if { ![file readable $arrival_file] } {
  give_up "cannot read $arrival_file"
}
set mean_arrival {}
foreach line [split [read_text $arrival_file] "\n"] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  if { ![regexp {^\s*(\S+)\s+([0-9.]+)\s*$} $line -> name value] || ![string is double -strict $value] } {
    give_up "$arrival_file: unread line '$line'"
  }
  dict set mean_arrival $name $value
}

set groups {}
dict for {name period} $periods {
  set port [dict get $sources $name]
  set low [dict get $insertion $port min]
  set high [dict get $insertion $port max]
  if { ![dict exists $mean_arrival $name] } {
    give_up "$arrival_file gives no mean arrival of $name"
  }
  set latency [dict get $mean_arrival $name]
  # The model is written with the final report's extraction at both
  # corners and the mean with signoff's extraction of each corner, so at
  # ff the two differ by a few tens of ps (pclk: 0.514 ns against a model
  # range of 0.539 to 0.549 ns in run trim-18).
  if { $latency < $low - 0.05 || $latency > $high + 0.05 } {
    fail "$name: mean register arrival [format %.3f $latency] ns lies over 0.05 ns outside the model's insertion range [format %.3f $low] to [format %.3f $high] ns"
  }
  create_clock -name $name -period $period [get_ports $port]
  set_propagated_clock [get_clocks $name]
  create_clock -name ${name}_outside -period $period
  set_clock_latency -source $latency [get_clocks ${name}_outside]
  lappend groups -group [list $name ${name}_outside]
  puts [format "      %s: period %s ns, insertion %.3f to %.3f ns, outside clocked %.3f ns after the pin" $name $period $low $high $latency]
}
if { [llength $groups] > 2 } {
  set_clock_groups -asynchronous {*}$groups
}
set_clock_uncertainty -setup [dict get $uncertainty -setup] [all_clocks]
set_clock_uncertainty -hold [dict get $uncertainty -hold] [all_clocks]

set data_inputs {}
set outputs {}
foreach bit $all_bits {
  if { [dict get $direction $bit] == "in" && $bit ni [dict values $sources] } {
    lappend data_inputs [get_ports $bit]
  } elseif { [dict get $direction $bit] == "out" } {
    lappend outputs [get_ports $bit]
  }
}
set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] $data_inputs
set_load $load $outputs
foreach case $cases {
  lassign $case value ports
  foreach bit [matching $ports] {
    set_case_analysis $value [get_ports $bit]
  }
}
dict for {bit sides} $budget {
  set command [expr { [dict get $direction $bit] == "in" ? "set_input_delay" : "set_output_delay" }]
  dict for {side value} $sides {
    $command $value -clock [dict get $port_clock $bit]_outside $side -add_delay [get_ports $bit]
  }
}

# Worst setup and hold slack of each port
set worst {}
dict for {bit sides} $budget {
  if { $bit in $unloaded } {
    continue
  }
  set group [list [regsub {\[\d+\]$} $bit ""] [dict get $port_clock $bit]]
  foreach {side property} {setup slack_max hold slack_min} {
    set slack [get_property [get_ports $bit] $property]
    if { ![string is double -strict $slack] } {
      fail "$bit has no timed $side path in context"
      continue
    }
    if { ![dict exists $worst $group $side] || $slack < [lindex [dict get $worst $group $side] 0] } {
      dict set worst $group $side [list $slack $bit]
    }
  }
}
dict for {group sides} $worst {
  lassign $group name clock
  set bit [lindex [dict get $sides [lindex [dict keys $sides] 0]] 1]
  set line [format "%-12s %-3s %-4s budget %5.2f ns of %5.2f," $name [dict get $direction $bit] $clock \
    [dict get $budget $bit -max] [dict get $periods $clock]]
  set missed 0
  foreach side {setup hold} {
    if { ![dict exists $sides $side] } {
      continue
    }
    lassign [dict get $sides $side] slack bit
    append line [format " %s slack %+.3f ns (%s)" $side $slack $bit]
    if { $slack < 0 } {
      set missed 1
    }
  }
  if { $missed } {
    fail $line
  } else {
    pass $line
  }
}

if { $failures } {
  puts "check_views: $failures failures, $corner corner, $sdc_file, $views"
  exit 1
}
puts "check_views: passed, $corner corner, $sdc_file, $views"
