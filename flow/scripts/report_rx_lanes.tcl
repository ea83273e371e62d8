# rx_clk arrival, skew and capture slack at the 192 capture flops, lane by lane

set report_name rx_lanes
source [file join [file dirname [info script]] report_load.tcl]
set max_insertion [setting REPORT_MAX_INSERTION 200]
set max_lane_skew [setting REPORT_MAX_LANE_SKEW 15]
set max_skew [setting REPORT_MAX_SKEW 30]

sta::find_timing

# Capture flops, each the one rx_clk register behind its pin
set clock_pins {}
foreach pin [all_registers -clock rx_clk -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
if {![dict size $clock_pins]} {
  fail "no register is clocked by rx_clk"
}
set flops {}
for {set bit 0} {$bit < 192} {incr bit} {
  set port [get_ports -quiet "rx_data\[$bit\]"]
  if {![llength $port]} {
    fail "no pin rx_data\[$bit\]"
  }
  set captures {}
  foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $endpoint]]
    if {[dict exists $clock_pins $cell]} {
      lappend captures [list $cell $endpoint]
    }
  }
  if {[llength $captures] != 1} {
    fail "rx_data\[$bit\] reaches [llength $captures] rx_clk registers, expected one"
  }
  lassign [lindex $captures 0] cell data_pin

  # Slack with the derates of the constraints
  set setup [get_property $data_pin slack_max]
  set hold [get_property $data_pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "rx_data\[$bit\] to $cell is not constrained (slack $setup, $hold)"
  }
  lappend flops [list $bit $cell [dict get $clock_pins $cell] $setup $hold]
}

# The tree targets are nominal figures at the corner, so the arrivals are
# taken without the OCV derate of the constraints.
unset_timing_derate
sta::find_timing

set rows {}
foreach flop $flops {
  lassign $flop bit cell clock_pin setup hold
  set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    fail "no rx_clk arrival at [get_full_name $clock_pin]"
  }
  lappend rows [list [expr {$bit / 12}] [expr {$bit % 12}] $cell [expr {[$path arrival] * 1e12}] $setup $hold]
}

set table [open $out/rx_flops_$corner.csv w]
puts $table "lane,bit,flop,insertion_ps,setup_slack_ps,hold_slack_ps"
foreach row $rows {
  puts $table [format "%d,%d,%s,%.1f,%.1f,%.1f" {*}$row]
}
close $table

# Figures by lane
set table [open $out/rx_lanes_$corner.csv w]
puts $table "lane,earliest_ps,latest_ps,skew_ps,worst_setup_ps,worst_hold_ps"
set summary [list \
  "database        $odb" \
  "corner          $corner, parasitics $parasitics" \
  "arrivals        late rise, no OCV derate, counted from the edge at the driver that the constraints put on rx_clk" \
  "slack           with the derates and input delays of [file tail $sdc]" \
  "lane  earliest  latest  skew  setup  hold (ps)"]
set lane_skew 0
set lane_skew_at 0
for {set lane 0} {$lane < 16} {incr lane} {
  set members [lsearch -all -inline -integer -index 0 $rows $lane]
  set arrivals [lsort -real [lmap row $members {lindex $row 3}]]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set skew [expr {$latest - $earliest}]
  set setup [tcl::mathfunc::min {*}[lmap row $members {lindex $row 4}]]
  set hold [tcl::mathfunc::min {*}[lmap row $members {lindex $row 5}]]
  if {$skew > $lane_skew} {
    set lane_skew $skew
    set lane_skew_at $lane
  }
  puts $table [format "%d,%.1f,%.1f,%.1f,%.1f,%.1f" $lane $earliest $latest $skew $setup $hold]
  lappend summary [format "%4d  %8.1f  %6.1f  %4.1f  %5.1f  %4.1f" $lane $earliest $latest $skew $setup $hold]
}
close $table

set arrivals [lsort -real [lmap row $rows {lindex $row 3}]]
set insertion [lindex $arrivals end]
set skew [expr {$insertion - [lindex $arrivals 0]}]
set setup [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]]
set hold [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 5}]]
lappend summary \
  [format "insertion       %.1f ps, limit %s" $insertion $max_insertion] \
  [format "lane skew       %.1f ps in lane %d, limit %s" $lane_skew $lane_skew_at $max_lane_skew] \
  [format "all-lane skew   %.1f ps, limit %s" $skew $max_skew] \
  [format "capture slack   setup %.1f ps, hold %.1f ps" $setup $hold]
set file [open $out/rx_lanes_$corner.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

set misses {}
if {$insertion > $max_insertion} {
  lappend misses [format "insertion %.1f ps over %s" $insertion $max_insertion]
}
if {$lane_skew > $max_lane_skew} {
  lappend misses [format "lane %d skew %.1f ps over %s" $lane_skew_at $lane_skew $max_lane_skew]
}
if {$skew > $max_skew} {
  lappend misses [format "all-lane skew %.1f ps over %s" $skew $max_skew]
}
if {[llength $misses]} {
  fail "$corner [join $misses {, }]"
}
puts [format "PASS rx_lanes %s insertion %.1f ps lane skew %.1f ps all-lane skew %.1f ps setup %.1f ps hold %.1f ps" \
        $corner $insertion $lane_skew $skew $setup $hold]
