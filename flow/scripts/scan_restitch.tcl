# Scan chains in clock-leaf order, after the clock tree
#
# The chains were stitched by location before the tree, so neighbouring flops
# often hang on different leaves and a scan hop then crosses the skew between
# them. Each chain keeps its flops and its ends; within it, the flops of one
# leaf net are brought together, in the order in which the chain first reached
# that leaf. Falling-edge flops at the tail and the flop on scan_out stay where
# they are.

set block [ord::get_db_block]

# The next flop's SI on a net, looking through the buffers that repair put on
# the QN nets at placement
proc next_si {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[next_si [$output getNet]]
      }
    }
  }
  return $found
}

# The flop behind scan_out, through the port's buffers
proc last_flop {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc chain_order {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last [last_flop [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$last eq ""} {
    error "scan_restitch.tcl: no flop drives scan_out\[$chain\]"
  }
  set order {}
  while {![llength $order] || [lindex $order end] ne $last} {
    set next [next_si $net]
    if {[llength $next] != 1} {
      error "scan_restitch.tcl: chain $chain has [llength $next] next flops at [$net getName]"
    }
    set inst [[lindex $next 0] getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $order
}

set hops_before 0
set hops_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  set order [chain_order $block $chain]

  # Fixed tail: the scan_out flop and the falling-edge flops before it
  set tail_start [expr {[llength $order] - 1}]
  while {$tail_start > 0 && [string match SDFL* [[[lindex $order [expr {$tail_start - 1}]] getMaster] getName]]} {
    incr tail_start -1
  }
  set head [lrange $order 0 [expr {$tail_start - 1}]]
  set tail [lrange $order $tail_start end]

  set leaves {}
  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
  }
  foreach inst $head {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set reordered {}
  dict for {leaf members} $leaves {
    lappend reordered {*}$members
  }
  lappend reordered {*}$tail

  # Stitch again from the net of the first SI, behind the port's buffer
  set net [[[lindex $order 0] findITerm SI] getNet]
  set previous ""
  foreach inst $reordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
    set net [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_after
    }
    set previous $leaf
  }
  if {[llength [chain_order $block $chain]] != [llength $order]} {
    error "scan_restitch.tcl: chain $chain lost flops"
  }
}
puts "scan_restitch.tcl: scan hops between leaf nets $hops_before before, $hops_after after"
