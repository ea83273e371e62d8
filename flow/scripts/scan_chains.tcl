# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains of each clock, as the constraints time their ports
set chains_of {rx_clk {0 1 2 3} core_clk {4 5 6 7 8 9 10 11 12 13 14} apb_clk {15}}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port and inversion behind a clock pin, through gates, buffers and inverters
proc clock_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input A
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set input A
      set inverted [expr {!$inverted}]
    } else {
      return {}
    }
    set net [[$inst findITerm $input] getNet]
  }
  return {}
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in slices of the long side from one end, alternating across
proc snake {flops across along low high from_high slice} {
  set ordered {}
  foreach flop $flops {
    set offset [expr {$from_high ? $high - [lindex $flop $along] : [lindex $flop $along] - $low}]
    set band [expr {int($offset / $slice)}]
    set key [expr {$band % 2 ? -[lindex $flop $across] : [lindex $flop $across]}]
    lappend ordered [list $band $key {*}$flop]
  }
  set ordered [lsort -integer -index 1 [lsort -index 2 $ordered]]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap flop $ordered {lrange $flop 2 end}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flops by clock
# A flop clocked through an odd number of inverters shifts on the falling edge
# of its port, the same as an SDFL.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set name [$inst getName]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq {}} {
    error "scan_chains.tcl: the clock of $name reaches no clock port"
  }
  lassign $source clock inverted
  if {![dict exists $chains_of $clock]} {
    error "scan_chains.tcl: $name is clocked from $clock, which is not a clock port"
  }
  set falling [expr {[string match SDFL* $master] != $inverted}]
  set first_stage [regexp {\.meta(\$|\\?\[|$)} $name]
  set qn [[$inst findITerm QN] getNet]
  set drives_port [expr {$qn ne "NULL" && [llength [$qn getBTerms]] > 0}]
  lassign [centre [$inst getBBox]] x y
  dict lappend flops $clock [list $name $x $y $falling $first_stage $drives_port $inst]
}

set total 0
foreach clock [dict keys $chains_of] {
  if {![dict exists $flops $clock]} {
    error "scan_chains.tcl: no flop is clocked from $clock"
  }
  incr total [llength [dict get $flops $clock]]
}
puts "scan_chains.tcl: $total scan flops"
puts [format "%-6s %-9s %6s %10s  %s" chain clock flops length "first and last flop"]

foreach {clock chains} $chains_of {
  set members [dict get $flops $clock]
  set count [llength $chains]

  # Stripes of equal count across the longer side of the clock's spread, one
  # a chain, given to the chains in the order of their pins so that the port
  # wires do not cross
  set xs [lmap flop $members {lindex $flop 1}]
  set ys [lmap flop $members {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width >= $height} {
    set across 1
    set along 2
  } else {
    set across 2
    set along 1
  }
  set members [lsort -index 0 $members]
  set members [lsort -integer -index $along $members]
  set members [lsort -integer -index $across $members]

  # Pin order along the same side
  set ports {}
  foreach chain $chains {
    lassign [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]] px py
    lappend ports [list $chain [expr {$across == 1 ? $px : $py}]]
  }
  set ports [lsort -integer -index 1 [lsort -integer -index 0 $ports]]

  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set chain [lindex $ports $i 0]
    set end [expr {($i + 1) * [llength $members] / $count}]
    set stripe [lrange $members $start [expr {$end - 1}]]
    set start $end
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getBBox]

    # Out along one half of the stripe and back along the other, so that both
    # ends of the chain are near its pins. Each half is walked as a snake
    # through slices across it. A slice of sqrt(3 A / n) keeps the sum of the
    # cross and the zigzag wire near its least for n flops evenly spread over
    # area A, and halving the stripe leaves that size unchanged.
    set lows [lmap flop $stripe {lindex $flop $along}]
    set sides [lmap flop $stripe {lindex $flop $across}]
    set low [tcl::mathfunc::min {*}$lows]
    set high [tcl::mathfunc::max {*}$lows]
    set side [expr {max(1, [tcl::mathfunc::max {*}$sides] - [tcl::mathfunc::min {*}$sides])}]
    set slice [expr {max($dbu, sqrt(3.0 * $side * max(1, $high - $low) / [llength $stripe]))}]
    set pin [lindex [centre $scan_in] [expr {$along - 1}]]
    set from_high [expr {abs($pin - $high) < abs($pin - $low)}]
    set half [expr {[llength $stripe] / 2}]
    set outward [lrange $stripe 0 [expr {$half - 1}]]
    set back [lrange $stripe $half end]
    if {[lindex [centre $scan_in] [expr {$across - 1}]] > [lindex [centre $scan_out] [expr {$across - 1}]]} {
      lassign [list $back $outward] outward back
    }
    set ordered [concat \
      [snake $outward $across $along $low $high $from_high $slice] \
      [snake $back $across $along $low $high [expr {!$from_high}] $slice]]

    # Falling-edge flops go last. Placed between rising-edge flops, a falling
    # one would copy its predecessor within the same cycle and lose one bit of
    # the chain, while at the end it only moves scan_out to the falling edge.
    set ordered [lsort -integer -index 3 $ordered]

    # The last flop feeds scan_out, which must not come from a synchronizer's
    # first stage or share a net with another port. The nearest other flop of
    # the same edge takes its place.
    set last [lindex $ordered end]
    if {[lindex $last 4] || [lindex $last 5]} {
      set found -1
      for {set j [expr {[llength $ordered] - 2}]} {$j >= 0} {incr j -1} {
        set flop [lindex $ordered $j]
        if {[lindex $flop 3] == [lindex $last 3] && ![lindex $flop 4] && ![lindex $flop 5]} {
          set found $j
          break
        }
      }
      if {$found < 0} {
        error "scan_chains.tcl: chain $chain has no flop that can feed scan_out"
      }
      set ordered [concat [lreplace $ordered $found $found] [list [lindex $ordered $found]]]
    }

    # Stitch
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set length 0
    set here [centre $scan_in]
    foreach flop $ordered {
      set inst [lindex $flop end]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[lindex $flop 0]"]
        [$inst findITerm QN] connect $previous
      }
      set next [lrange $flop 1 2]
      incr length [distance $here $next]
      set here $next
    }
    incr length [distance $here [centre $scan_out]]

    # scan_out from the last flop, in place of its tie cell
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set cell [$iterm getInst]
        if {![string match TIE* [[$cell getMaster] getName]]} {
          error "scan_chains.tcl: scan_out\[$chain\] is driven by [$cell getName], not a tie cell"
        }
        odb::dbInst_destroy $cell
      }
    }
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }

    puts [format "%-6d %-9s %6d %7.3f mm  %s  %s" $chain $clock [llength $ordered] \
      [expr {double($length) / $dbu / 1000.0}] [lindex $ordered 0 0] [lindex $ordered end 0]]
  }
}
