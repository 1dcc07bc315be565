# Macro placement, ahead of the macro placer, which leaves locked macros alone
#
# The south row holds the image banks, a gap for the south pins and the
# sorted lists, mirrored so that port 0 faces the logic above. The histogram
# sits in the north-west and the record macros form a 2x2 cluster in the
# north-east whose port-0 edges face each other across the merge channel.
# The parent pointers are an island west of centre. Every SRAM edge carries
# pins, so no macro is flush with the core edge.
source [file join [file dirname [info script]] macro_checks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [expr { [$core xMax] - $core_x }]
set core_height [expr { [$core yMax] - $core_y }]
proc microns { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# A macro's top edge sits MACRO_TOP_OFFSET above a multiple of
# MACRO_ROW_STEP from the die origin, where global routing's cells start.
# Slots are counted from the core origin, so the procedures below shift by
# it. Run full-1 counted the grid from the core origin instead, put every
# top edge 4.78 um above a routing cell's edge and overflowed there. Hook
# scripts run inside a procedure, so the grid is declared global for the
# procedures below.
global row_step top_offset site_width grid_origin
set row_step [microns $::env(MACRO_ROW_STEP)]
set top_offset [microns $::env(MACRO_TOP_OFFSET)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid_origin $core_y

proc bottom_at_or_above { y height } {
  global row_step top_offset grid_origin
  set top [expr { $grid_origin + $y + $height - $top_offset }]
  set steps [expr { int(ceil(double($top) / $row_step)) }]
  return [expr { $steps * $row_step + $top_offset - $height - $grid_origin }]
}

proc top_at_or_below { top } {
  global row_step top_offset grid_origin
  set steps [expr { int(floor(double($grid_origin + $top - $top_offset) / $row_step)) }]
  return [expr { $steps * $row_step + $top_offset - $grid_origin }]
}

proc site_at_or_right { x } {
  global site_width
  return [expr { int(ceil(double($x) / $site_width)) * $site_width }]
}

proc site_at_or_left { x } {
  global site_width
  return [expr { int(floor(double($x) / $site_width)) * $site_width }]
}

# Macros by wrapper
global macros
set macros {}
foreach inst [find_sram_macros] {
  dict set macros [macro_wrapper $inst] $inst
}
set expected {u_img0 u_img1 u_hist u_rec0 u_rec1 u_rec2 u_rec3 u_sort0 u_sort1 u_parent}
foreach wrapper $expected {
  if { ![dict exists $macros $wrapper] } {
    utl::error FLW 3002 "No macro found for $wrapper."
  }
}
foreach wrapper [dict keys $macros] {
  if { $wrapper ni $expected } {
    utl::error FLW 3003 "Macro of $wrapper has no place in the floorplan."
  }
}

proc macro_width { wrapper } {
  global macros
  return [[[dict get $macros $wrapper] getMaster] getWidth]
}

proc macro_height { wrapper } {
  global macros
  return [[[dict get $macros $wrapper] getMaster] getHeight]
}

# Clearances
# The side gaps hold tapped rows (at least 14 um wide) for the met3 pins on
# the macros' west and east edges. The north gap takes the port-1 read
# buses of the north row, and the south row is raised two row steps so that
# its port-1 pins can be tied from the rows beneath. The merge channel
# between the record rows holds the flood logic, within about 200 um of
# every record port 0.
set channel [microns $::env(MACRO_CHANNEL)]
set side_gap [microns 27.6]
set south_gap [expr { 2 * $row_step }]
set north_gap [microns 60]
set merge_channel [microns 200]

# South row
set img_height [macro_height u_img0]
set list_height [macro_height u_sort0]
set slots {}
set x [site_at_or_right $side_gap]
dict set slots u_img0 [list $x [bottom_at_or_above $south_gap $img_height] MX]
set x [site_at_or_right [expr { $x + [macro_width u_img0] + $channel }]]
dict set slots u_img1 [list $x [bottom_at_or_above $south_gap $img_height] MX]
set x [site_at_or_left [expr { $core_width - $side_gap - [macro_width u_sort1] }]]
dict set slots u_sort1 [list $x [bottom_at_or_above $south_gap $list_height] MX]
set x [site_at_or_left [expr { $x - $channel - [macro_width u_sort0] }]]
dict set slots u_sort0 [list $x [bottom_at_or_above $south_gap $list_height] MX]

# North row and the record cluster
set record_height [macro_height u_rec2]
set north_y [expr { [top_at_or_below [expr { $core_height - $north_gap }]] - $record_height }]
dict set slots u_hist [list [site_at_or_right $side_gap] $north_y R0]
set east_x [site_at_or_left [expr { $core_width - $side_gap - [macro_width u_rec3] }]]
set west_x [site_at_or_left [expr { $east_x - $channel - [macro_width u_rec2] }]]
set cluster_y [expr { [top_at_or_below [expr { $north_y - $merge_channel }]] - $record_height }]
dict set slots u_rec2 [list $west_x $north_y R0]
dict set slots u_rec3 [list $east_x $north_y R0]
dict set slots u_rec0 [list $west_x $cluster_y MX]
dict set slots u_rec1 [list $east_x $cluster_y MX]

# Parent island
# Centred over the image banks, and midway between the south row and the
# histogram.
set parent_height [macro_height u_parent]
lassign [dict get $slots u_img0] img0_x
set centre [expr { ($img0_x + [lindex [dict get $slots u_img1] 0] + [macro_width u_img1]) / 2 }]
set x [site_at_or_right [expr { $centre - [macro_width u_parent] / 2 }]]
set south_top [expr { [lindex [dict get $slots u_img0] 1] + $img_height }]
set y [expr { ($south_top + $north_y - $parent_height) / 2 }]
dict set slots u_parent [list $x [expr { [top_at_or_below [expr { $y + $parent_height }]] - $parent_height }] R0]

# Place
dict for {wrapper slot} $slots {
  lassign $slot x y orient
  set inst [dict get $macros $wrapper]
  $inst setOrient $orient
  $inst setLocation [expr { $core_x + $x }] [expr { $core_y + $y }]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  utl::info FLW 3004 [format "%-8s %-6s at %9.3f %9.3f, top %9.3f above the core" $wrapper $orient \
    [expr { double([$box xMin] - $core_x) / $dbu }] [expr { double([$box yMin] - $core_y) / $dbu }] \
    [expr { double([$box yMax] - $core_y) / $dbu }]]
}

# Channel blockages
# Soft blockages keep the placer out of the channels between facing
# macros, whose mouths overflowed in global routing once filled with logic.
# Wider spaces, such as the merge channel, stay open.
set widest [expr { 3 * $channel / 2 }]
set placed [dict values $macros]
foreach first $placed {
  foreach second $placed {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set x0 [expr { max([$a xMin], [$b xMin]) }]
    set x1 [expr { min([$a xMax], [$b xMax]) }]
    set y0 [expr { max([$a yMin], [$b yMin]) }]
    set y1 [expr { min([$a yMax], [$b yMax]) }]
    if { $y1 > $y0 && $x0 - $x1 > 0 && $x0 - $x1 <= $widest } {
      set blockage [odb::dbBlockage_create $block $x1 $y0 $x0 $y1]
    } elseif { $x1 > $x0 && $y0 - $y1 > 0 && $y0 - $y1 <= $widest } {
      set blockage [odb::dbBlockage_create $block $x0 $y1 $x1 $y0]
    } else {
      continue
    }
    $blockage setSoft
    utl::info FLW 3005 "Soft blockage between [macro_wrapper $first] and [macro_wrapper $second]."
  }
}

# Pin access
set blocked [blocked_macro_pins $::env(MACRO_PIN_CLEARANCE)]
if { [llength $blocked] > 0 } {
  foreach line [lrange $blocked 0 19] {
    puts $line
  }
  utl::error FLW 3006 "[llength $blocked] macro pins have no open side."
}
