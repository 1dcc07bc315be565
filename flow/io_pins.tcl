# Pin sides
# The pixel stream enters on the west and descriptors leave on the east.
# Everything else uses the gap in the south row of macros, with clk at its
# centre.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# South gap: the widest stretch of the core's south edge that no macro of
# the south row covers
set edges {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getType] == "BLOCK" && [$box yMin] - [$core yMin] < 100 * $dbu } {
    lappend edges [list [$box xMin] [$box xMax]]
  }
}
set gap_start [$core xMin]
set gap_end $gap_start
set free_from [$core xMin]
foreach edge [lsort -integer -index 0 $edges] {
  lassign $edge left right
  if { $left - $free_from > $gap_end - $gap_start } {
    set gap_start $free_from
    set gap_end $left
  }
  set free_from [expr { max($free_from, $right) }]
}
if { [$core xMax] - $free_from > $gap_end - $gap_start } {
  set gap_start $free_from
  set gap_end [$core xMax]
}
set south_start [expr { double($gap_start) / $dbu + 10 }]
set south_end [expr { double($gap_end) / $dbu - 10 }]
set centre [expr { ($south_start + $south_end) / 2 }]
utl::info FLW 3301 [format "South pins between %.1f and %.1f um." $south_start $south_end]

# East window: the merge channel between the two record macros of the east
# column, above the south row. The ellipse fitter sits in that channel
# beside stability, and with the pins below the column the queue followed
# them, so the beat bus between the two crossed the record macros (run
# full-17a).
set column {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getType] == "BLOCK" && [$core xMax] - [$box xMax] < 100 * $dbu
       && [$box yMin] - [$core yMin] >= 100 * $dbu } {
    lappend column [list [$box yMin] [$box yMax]]
  }
}
set east_start 0
set east_end 0
set column [lsort -integer -index 0 $column]
foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
  if { [lindex $upper 0] - [lindex $lower 1] > $east_end - $east_start } {
    set east_start [lindex $lower 1]
    set east_end [lindex $upper 0]
  }
}
if { $east_end <= $east_start } {
  utl::error FLW 3303 "No channel between the east column's record macros."
}
set east_start [expr { double($east_start) / $dbu + 10 }]
set east_end [expr { double($east_end) / $dbu - 10 }]
utl::info FLW 3302 [format "East pins between %.1f and %.1f um." $east_start $east_end]

set west [port_names pix_*]
set east [port_names desc_*]
set south {}
foreach name [port_names *] {
  if { $name ni $west && $name ni $east && $name != "clk" } {
    lappend south $name
  }
}

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:$east_start-$east_end
set_io_pin_constraint -pin_names clk -region bottom:[expr { $centre - 2 }]-[expr { $centre + 2 }]
set_io_pin_constraint -pin_names $south -region bottom:$south_start-$south_end
