# Macro queries and the pin access check, shared by the floorplan hook and
# scripts/check_floorplan.tcl

proc find_sram_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend macros $inst
    }
  }
  return $macros
}

# Wrapper instance of a macro (u_img0 for u_img0.u_sram or u_img0/u_sram)
proc macro_wrapper { inst } {
  if { ![regexp {^(.+)[./]u_sram$} [$inst getName] -> wrapper] } {
    utl::error FLW 3001 "Macro [$inst getName] is not the u_sram of a wrapper."
  }
  return $wrapper
}

# A pin is reachable when a strip of the given depth in front of it, across
# the edge that it lies on, stays inside the core and clear of every other
# macro. Returns one line for each pin that is not.
proc blocked_macro_pins { depth_um } {
  set block [ord::get_db_block]
  set depth [expr { round($depth_um * [$block getDbUnitsPerMicron]) }]
  set core [$block getCoreArea]
  set macros [find_sram_macros]
  set blocked {}

  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [$iterm getBBox]
      set px0 [$pin xMin]
      set py0 [$pin yMin]
      set px1 [$pin xMax]
      set py1 [$pin yMax]
      if { $py0 - $y0 < 10 } {
        set strip [list $px0 [expr { $y0 - $depth }] $px1 $y0]
      } elseif { $y1 - $py1 < 10 } {
        set strip [list $px0 $y1 $px1 [expr { $y1 + $depth }]]
      } elseif { $px0 - $x0 < 10 } {
        set strip [list [expr { $x0 - $depth }] $py0 $x0 $py1]
      } elseif { $x1 - $px1 < 10 } {
        set strip [list $x1 $py0 [expr { $x1 + $depth }] $py1]
      } else {
        lappend blocked "[$inst getName]/[$mterm getName] lies inside the macro"
        continue
      }

      lassign $strip sx0 sy0 sx1 sy1
      if { $sx0 < [$core xMin] || $sy0 < [$core yMin] || $sx1 > [$core xMax] || $sy1 > [$core yMax] } {
        lappend blocked "[$inst getName]/[$mterm getName] faces the core edge"
        continue
      }
      foreach other $macros {
        if { $other == $inst } {
          continue
        }
        set obox [$other getBBox]
        if { $sx0 < [$obox xMax] && $sx1 > [$obox xMin] && $sy0 < [$obox yMax] && $sy1 > [$obox yMin] } {
          lappend blocked "[$inst getName]/[$mterm getName] faces [$other getName]"
          break
        }
      }
    }
  }
  return $blocked
}
