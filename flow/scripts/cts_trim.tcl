# Delay buffers off the latest branches
# The tree builder balances each gated branch with delay buffers, but on the
# new RTL's placement the branches with three to five of them came out up to
# 50 ps later than the latest branch with none (418 against 366 ps), so they
# set both insertion and skew. Timed here on the M5 clock wire that the tree
# was built with, a delay buffer is taken out when it sits above the latest
# registers and every register below it would still arrive at least 2 ps
# after the earliest register of the clock. The registers below it keep their
# order, so skew can only shrink.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc sinks_below {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && [$pin getMTerm] ne [$out getMTerm]} {
          lappend queue [$out getNet]
        }
      } else {
        lappend sinks [string map {\\\[ \[ \\\] \]} "[$inst getName]/[[$pin getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set trim_pins {}
foreach trim_pin [all_registers -clock core_clk -clock_pins] {
  dict set trim_pins [get_full_name $trim_pin] $trim_pin
}
set trim_buffers {}
foreach trim_inst [$block getInsts] {
  if {[string match delaybuf_*_core_clk [$trim_inst getName]]} {
    set trim_below {}
    foreach trim_name [sinks_below [[$trim_inst findITerm Y] getNet]] {
      if {[dict exists $trim_pins $trim_name]} {
        lappend trim_below [dict get $trim_pins $trim_name]
      }
    }
    if {[llength $trim_below]} {
      lappend trim_buffers [list $trim_inst $trim_below]
    }
  }
}
set trim_count 0
while {1} {
  sta::find_timing
  set trim_arrivals {}
  dict for {trim_name trim_pin} $trim_pins {
    set trim_arrival [clock_arrival $trim_pin]
    if {$trim_arrival ne ""} {
      dict set trim_arrivals $trim_pin $trim_arrival
    }
  }
  set trim_values [dict values $trim_arrivals]
  if {![llength $trim_values]} {
    error "cts_post.tcl: no core_clk register has a clock arrival"
  }
  set trim_earliest [tcl::mathfunc::min {*}$trim_values]
  set trim_latest [tcl::mathfunc::max {*}$trim_values]
  # Candidates above the latest registers, the longest delay first, and at
  # most one buffer on any register's path in each round
  set trim_candidates {}
  foreach trim_item $trim_buffers {
    lassign $trim_item trim_inst trim_below
    set trim_name [$trim_inst getName]
    set trim_delay [expr {[clock_arrival [sta_object get_pins $trim_name/Y]] - [clock_arrival [sta_object get_pins $trim_name/A]]}]
    set trim_low ""
    set trim_high ""
    foreach trim_pin $trim_below {
      set trim_arrival [dict get $trim_arrivals $trim_pin]
      if {$trim_low eq "" || $trim_arrival < $trim_low} { set trim_low $trim_arrival }
      if {$trim_high eq "" || $trim_arrival > $trim_high} { set trim_high $trim_arrival }
    }
    if {$trim_high >= $trim_latest - 1.0 && $trim_low - $trim_delay >= $trim_earliest + 2.0} {
      lappend trim_candidates [list $trim_delay $trim_item]
    }
  }
  if {![llength $trim_candidates]} {
    break
  }
  set trim_taken {}
  foreach trim_candidate [lsort -real -decreasing -index 0 $trim_candidates] {
    lassign [lindex $trim_candidate 1] trim_inst trim_below
    set trim_shared 0
    foreach trim_pin $trim_below {
      if {[dict exists $trim_taken $trim_pin]} {
        set trim_shared 1
        break
      }
    }
    if {$trim_shared} {
      continue
    }
    foreach trim_pin $trim_below {
      dict set trim_taken $trim_pin 1
    }
    set trim_in [[$trim_inst findITerm A] getNet]
    set trim_out [[$trim_inst findITerm Y] getNet]
    foreach trim_pin [$trim_out getITerms] {
      if {[$trim_pin getInst] ne $trim_inst} {
        $trim_pin disconnect
        $trim_pin connect $trim_in
      }
    }
    odb::dbInst_destroy $trim_inst
    odb::dbNet_destroy $trim_out
    set trim_buffers [lsearch -all -inline -not -exact $trim_buffers [lindex $trim_candidate 1]]
    incr trim_count
  }
  estimate_parasitics -placement
}
puts [format "cts_post.tcl: %d delay buffers taken out, core_clk registers now %.1f to %.1f ps" $trim_count $trim_earliest $trim_latest]

