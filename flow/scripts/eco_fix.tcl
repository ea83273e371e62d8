# Last setup misses of a functional ECO, mended on the routed block by Vt
# swaps in place, which change no wire

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set results $::env(RESULTS_DIR)
read_db $results/eco_2_routed.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
# The flow leaves the scan enable free; sign-off's functional mode holds it low
set ::env(FLOW_SCAN_ENABLE_FREE) 0
read_sdc $::env(ECO_REPAIR_SDC)
set_propagated_clock [all_clocks]
read_spef $results/eco_2_routed.spef
set log [open $::env(REPORTS_DIR)/eco_fix.log w]

proc note {text} {
  puts $::log $text
  puts $text
}

set hold_slack [dict create]
set stream [open $::env(ECO_HOLD_SURVEY)]
foreach line [split [string trim [read $stream]] \n] {
  dict set hold_slack {*}$line
}
close $stream

# A gate may go to SLVT if the paths through it keep enough hold slack at the
# fast corner (the survey of this routed block). Only one gate changes a
# round, the slowest such gate of the worst path, so that no path loses hold
# slack at two gates in one step.
proc candidate {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || ![dict exists $::hold_slack $name]
      || [dict get $::hold_slack $name] < $::env(ECO_REPAIR_HOLD_FLOOR)
      || ![regsub {_ASAP7_75t_(R|L)$} [$master getName] _ASAP7_75t_SL fast]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set faster [$::db findMaster $fast]
  if {$faster eq "NULL"} {
    return ""
  }
  return $faster
}

# Only paths through the ECO's own gates are worked on; an endpoint whose
# worst path has no gate left to swap is set aside
set margin $::env(ECO_FIX_SETUP_MARGIN)
set through [get_pins -of_objects [get_cells $::env(ECO_FIX_THROUGH)] -filter "direction == output"]
set set_aside [dict create]
note [format "before: setup WNS %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
set swapped 0
for {set round 0} {$round < 200} {incr round} {
  set path ""
  foreach candidate_path [find_timing_paths -through $through -path_delay max -slack_max $margin \
                            -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    if {![dict exists $set_aside [get_full_name [get_property $candidate_path endpoint]]]} {
      set path $candidate_path
      break
    }
  }
  if {$path eq ""} {
    break
  }
  set best ""
  set best_delay 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set faster [candidate $inst]
      if {$faster ne "" && $time - $previous > $best_delay} {
        set best [list $inst $faster]
        set best_delay [expr {$time - $previous}]
      }
    }
    set previous $time
  }
  if {$best eq ""} {
    note [format "no gate left to swap on the path to %s (%.1f ps)" \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    dict set set_aside [get_full_name [get_property $path endpoint]] 1
    continue
  }
  lassign $best inst faster
  note [format "Vt swapped %s: %s to %s (%.1f ps on the path to %s at %.1f ps)" [$inst getName] \
    [[$inst getMaster] getName] [$faster getName] $best_delay [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
  $inst swapMaster $faster
  incr swapped
}
set worst [lindex [find_timing_paths -through $through -path_delay max -sort_by_slack] 0]
note [format "worst path through the ECO's gates: %.1f ps to %s" [get_property $worst slack] \
  [get_full_name [get_property $worst endpoint]]]
note [format "after %d swaps: setup WNS %.1f ps, TNS %.1f ps" $swapped [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
write_db $results/5_route.odb
close $log
