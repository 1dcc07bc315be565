# Writes a copy of an mser database with one scan fault, to see the chain
# trace and the shift simulation fail. FAULT_MODE is cut, swap, cross,
# reorder, fork, enable, plain or sync, and positions refer to the chain list
# of the good database (FAULT_CHAINS).

source flow/scan_common.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set list_file [open $::env(FAULT_CHAINS)]
while { [gets $list_file line] >= 0 } {
  if { [regexp {^(\d+) (\d+) (\S+)} $line -> chain position name] } {
    set flop($chain,$position) [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
}
close $list_file

proc scd { chain position } {
  return [$::flop($chain,$position) findITerm SCD]
}

proc swap { first second } {
  set first_net [$first getNet]
  $first connect [$second getNet]
  $second connect $first_net
}

switch $::env(FAULT_MODE) {
  cut {
    [scd 3 400] disconnect
  }
  swap {
    swap [scd 2 100] [scd 2 500]
  }
  cross {
    swap [scd 6 50] [scd 7 50]
  }
  reorder {
    # Flops 100 and 500 of chain 2 change places, and the chain stays whole.
    swap [scd 2 100] [scd 2 500]
    swap [scd 2 101] [scd 2 501]
  }
  fork {
    [scd 4 300] connect [[scd 4 200] getNet]
  }
  enable {
    [$flop(5,700) findITerm SCE] connect [[scd 5 700] getNet]
  }
  plain {
    odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] fault_plain_flop
  }
  sync {
    # Move the first flop that only feeds the next one's D to the chain end
    foreach key [lsort -dictionary [array names flop]] {
      lassign [split $key ,] chain position
      set next "$chain,[expr { $position + 1 }]"
      if { ![info exists flop($next)] } {
        continue
      }
      set q [[$flop($key) findITerm Q] getNet]
      set sinks [sink_iterms $q]
      if { [llength $sinks] == 2 && [$flop($next) findITerm D] in $sinks && [scd {*}[split $next ,]] in $sinks } {
        break
      }
    }
    puts "moving [$flop($key) getName] to the end of chain $chain"
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set out_buffer [[$iterm getInst] findITerm A]
      }
    }
    set tail_net [$out_buffer getNet]
    [scd {*}[split $next ,]] connect [[scd $chain $position] getNet]
    [scd $chain $position] connect $tail_net
    $out_buffer connect $q
  }
}

write_db $::env(FAULT_OUT)
