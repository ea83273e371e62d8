# After the clock tree: SRAM clocks, port budgets and repair

set block [ord::get_db_block]

# SRAM clocks onto the nearest leaf of the core_clk register tree. The tree
# builder gives the clock gates a tree of their own (core_clk) and the
# registers on the ungated clock another (core_clk_regs).
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $inst $x $y]
}
if {![llength $leaves]} {
  error "cts_post.tcl: no leaf buffer of the core_clk register tree"
}
foreach name $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "cts_post.tcl: no location for $name/clk"
  }
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $inst
      set nearest $distance
    }
  }
  set net [[$best findITerm Y] getNet]
  $pin connect $net
  puts "cts_post.tcl: $name/clk on [$net getName], [expr {$nearest / 1000.0}] um from [$best getName]"
}

# Port budgets now count from the tree's mean arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Hold on the scan hops is not repaired in this pass. With the present
# tree's skew, repair put a hold buffer on nearly every QN to SI hop (13,446
# endpoints, runs/cts-1.rst). This exception lives only in the flow's copy of
# the constraints; sign-off still times every SI pin.
set_false_path -hold -to [get_pins */SI]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
