# Setup slack of core_clk and rx_clk at SS after detailed placement, clocks ideal

set report_name placed_timing
set ::env(REPORT_CLOCKS) ideal
source [file join [file dirname [info script]] report_load.tcl]
set min_slack [setting REPORT_MIN_SLACK -50]

set lines [list "database        $odb" "corner          $corner, parasitics $parasitics, clocks ideal"]
set misses {}
foreach clock {core_clk rx_clk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    fail "no setup path in the group of $clock"
  }
  set slack [expr {[sta::time_ui_sta [get_property [lindex $paths 0] slack]] * 1e12}]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set tns 0.0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [sta::time_ui_sta [get_property $path slack]] * 1e12}]
  }
  lappend lines [format "%-15s WNS %.1f ps at %s, TNS %.0f ps" $clock $slack $endpoint $tns]
  if {$slack < $min_slack} {
    lappend misses [format "%s WNS %.1f ps under %s" $clock $slack $min_slack]
  }
}

set file [open $out/placed_timing.txt w]
puts $file [join $lines \n]
report_checks -path_delay max -group_path_count 3 -format end > $out/placed_endpoints.txt
close $file
puts [join $lines \n]
if {[llength $misses]} {
  fail [join $misses ", "]
}
puts "PASS placed_timing"
