# core_clk insertion and skew over every register and SRAM clock pin

set report_name core_clock

# Insertion is counted from the core_clk pin, where the chip's tree balances
# the block and where the hand-off timing model's clock latency starts, so the
# constraints are read without the driving cell that they put on every input.
# The reference "driver" keeps that cell and counts from the edge at its
# input, as sign-off's clock latency does, and is reported without a limit.
if {[info exists ::env(REPORT_REFERENCE)] && $::env(REPORT_REFERENCE) ne ""} {
  set reference $::env(REPORT_REFERENCE)
} else {
  set reference pin
}
if {$reference eq "pin"} {
  set ::env(FLOW_NO_DRIVING_CELL) 1
} elseif {$reference eq "driver"} {
  unset -nocomplain ::env(FLOW_NO_DRIVING_CELL)
} else {
  puts "FAIL core_clock unknown REPORT_REFERENCE $reference"
  exit 1
}
source [file join [file dirname [info script]] report_load.tcl]
set max_insertion [setting REPORT_MAX_INSERTION 350]
set max_skew [setting REPORT_MAX_SKEW 80]


# The tree targets are nominal figures at the corner, so the arrivals are
# taken without the OCV derate of the constraints.
unset_timing_derate
sta::find_timing

# Sinks: the register clock pins of core_clk, which include the SRAM clock pins
set sinks [all_registers -clock core_clk -clock_pins]
if {![llength $sinks]} {
  fail "no register is clocked by core_clk"
}
set srams 0
foreach pin $sinks {
  if {[string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr srams
  }
}
if {$srams != 7} {
  fail "$srams SRAM clock pins on core_clk, expected 7"
}

proc late_rise {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set rows {}
foreach pin $sinks {
  set sink_arrival [late_rise $pin]
  if {$sink_arrival eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  lappend rows [list $sink_arrival [get_full_name $pin] \
                  [get_property [get_cells -of_objects $pin] ref_name]]
}
set rows [lsort -real -index 0 $rows]
set earliest [lindex $rows 0]
set latest [lindex $rows end]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]

set table [open $out/core_clock_${corner}_$reference.csv w]
puts $table "insertion_ps,pin,cell"
foreach row $rows {
  lassign $row sink_arrival pin cell
  puts $table [format "%.1f,%s,%s" $sink_arrival $pin $cell]
}
close $table

set summary [list \
  "database        $odb" \
  "corner          $corner, parasitics $parasitics" \
  "sinks           [llength $rows] ($srams SRAM clock pins)" \
  "arrivals        late rise, no OCV derate, counted from [dict get {pin {the core_clk pin, no driving cell} driver {the input of the driving cell on core_clk}} $reference]" \
  [format "earliest        %.1f ps at %s" {*}[lrange $earliest 0 1]] \
  [format "latest          %.1f ps at %s" {*}[lrange $latest 0 1]] \
  [format "insertion       %.1f ps, %s" $insertion [expr {$reference eq "pin" ? "limit $max_insertion" : "reported"}]] \
  [format "skew            %.1f ps, limit %s" $skew $max_skew]]
set file [open $out/core_clock_${corner}_$reference.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

set misses {}
if {$reference eq "pin" && $insertion > $max_insertion} {
  lappend misses [format "insertion %.1f ps over %s" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  lappend misses [format "skew %.1f ps over %s" $skew $max_skew]
}
if {[llength $misses]} {
  fail [join $misses ", "]
}
puts [format "PASS core_clock from the %s, insertion %.1f ps skew %.1f ps" $reference $insertion $skew]
