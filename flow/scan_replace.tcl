# Full scan: every flip-flop becomes its scan twin with SCE on scan_en
#
# odb cannot swap masters with different pins, so each flop is rebuilt under
# its own name. The scan inputs stay open until scan_stitch.tcl orders the
# chains after global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__(dl|sdl)[a-z]*_[0-9]+$} $master] && ![string match *clkp* $master] } {
    utl::error FLW 3101 "Latch [$inst getName] ($master) cannot be scanned."
  }
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> flop] } {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$flop]
  if { $twin == "NULL" } {
    utl::error FLW 3102 "$master has no scan twin."
  }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr replaced
}

utl::info FLW 3103 "Replaced $replaced flip-flops by scan flip-flops."
