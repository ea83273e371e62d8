# Worst setup and hold paths through each new cell and each rerouted net of
# the ECO, on one database at one corner

set report_name eco_paths
set ::clock_tree_built 1
source [file join [file dirname [info script]] report_load.tcl]
set label [setting REPORT_LABEL]

proc names_in {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set stream [open $path]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}

sta::find_timing

# Slack of the worst path through an object, or an empty field where none runs
proc worst {kind objects delay} {
  set paths [find_timing_paths -through $objects -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set stream [open $out/eco_paths_${label}_${corner}_[setting SIGNOFF_MODE func].csv w]
puts $stream "kind,name,present,setup_ps,setup_endpoint,hold_ps,hold_endpoint"
proc report_through {stream kind name objects} {
  if {![llength $objects]} {
    puts $stream "$kind,$name,no,,,,"
    return
  }
  lassign [worst $kind $objects max] setup setup_end
  lassign [worst $kind $objects min] hold hold_end
  puts $stream "$kind,$name,yes,$setup,$setup_end,$hold,$hold_end"
}

foreach net [names_in [setting REPORT_NETS]] {
  report_through $stream net $net [get_nets -quiet $net]
}
foreach cell [names_in [setting REPORT_CELLS]] {
  report_through $stream cell $cell [get_pins -quiet -of_objects [get_cells -quiet $cell] -filter "direction == output"]
}
close $stream

# The whole block, and the clock of each new register against the other sinks of its leaf
set mode [setting SIGNOFF_MODE func]
set stream [open $out/eco_summary_${label}_${corner}_$mode.txt w]
puts $stream [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner $mode \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach end [find_timing_paths -path_delay min -group_path_count 10 -slack_max 0] {
  puts $stream [format "  hold %.1f ps at %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
foreach end [find_timing_paths -path_delay max -group_path_count 10 -slack_max 0] {
  puts $stream [format "  setup %.1f ps at %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Rerouted clock nets: the spread of their sinks' arrivals
foreach net [names_in [setting REPORT_NETS]] {
  set object [get_nets -quiet $net]
  if {![llength $object]} {
    continue
  }
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects $object -filter "direction == input"] {
    if {[get_property $pin is_clock] && [llength [set value [arrival $pin]]]} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals]} {
    set arrivals [lsort -real $arrivals]
    puts $stream [format "  clock net %s: %d sinks, arrivals %.1f to %.1f ps" $net [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end]]
  }
}
foreach cell [names_in [setting REPORT_CELLS]] {
  set clock_pin [get_pins -quiet $cell/CLK]
  if {![llength $clock_pin]} {
    continue
  }
  set net [get_nets -of_objects $clock_pin]
  set others {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name $pin] ne [get_full_name $clock_pin] && [llength [set value [arrival $pin]]]} {
      lappend others $value
    }
  }
  set others [lsort -real $others]
  puts $stream [format "  clock of %s on %s: %.1f ps; the leaf's %d other sinks %.1f to %.1f ps" $cell \
    [get_full_name $net] [arrival $clock_pin] [llength $others] [lindex $others 0] [lindex $others end]]
}

# The scan enable, held constant by every mode before release 1.2
foreach delay {max min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts $stream "  scan_en $delay: no path timed"
    continue
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  set points [get_property $path points]
  puts $stream [format "  scan_en %s: slack %.1f ps at %s, %.1f ps from the port" $delay [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] \
    [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]]
}
close $stream
puts "PASS eco_paths $label $corner $mode"
