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

set west [port_names pix_*]
set east [port_names desc_*]
set south {}
foreach name [port_names *] {
  if { $name ni $west && $name ni $east && $name != "clk" } {
    lappend south $name
  }
}

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names clk -region bottom:[expr { $centre - 2 }]-[expr { $centre + 2 }]
set_io_pin_constraint -pin_names $south -region bottom:$south_start-$south_end
