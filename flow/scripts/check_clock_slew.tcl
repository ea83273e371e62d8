# Register clock slew at TT on the clock tree's placement estimate
#
# Sign-off holds every register clock pin to 60 ps at TT. Over the pins that
# the estimate put above 35 ps, the extracted slew of full-9 came out at most
# 1.18 times the estimate (60 / 1.18 is 51), so a pin over 48 ps here stops
# the flow before routing.

set report_name clock_slew
source [file join [file dirname [info script]] report_load.tcl]
set max_slew [setting REPORT_MAX_CLOCK_SLEW 48]

set pins [all_registers -clock_pins]
if {![llength $pins]} {
  fail "no register clock pin"
}
set rows {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    fail "no slew at [get_full_name $pin]"
  }
  lappend rows [list [expr {$slew * 1.0}] [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]

set table [open $out/clock_slew_$corner.csv w]
puts $table "slew_ps,pin"
set over {}
foreach row $rows {
  puts $table [format "%.1f,%s" {*}$row]
  if {[lindex $row 0] > $max_slew} {
    lappend over [format "%.1f ps at %s" {*}$row]
  }
}
close $table

puts [format "clock_slew: %d register clock pins at %s, %s, worst %.1f ps at %s, limit %s ps" \
  [llength $rows] $corner $parasitics {*}[lindex $rows 0] $max_slew]
if {[llength $over]} {
  foreach line $over {
    puts "  $line"
  }
  fail "[llength $over] register clock pins over $max_slew ps"
}
puts "PASS clock_slew"
