# After the clock tree: SRAM clocks, port budgets and repair

set block [ord::get_db_block]

# SRAM clocks from the nearest leaf of the core_clk register tree. The tree
# builder gives the clock gates a tree of their own (core_clk) and the
# registers on the ungated clock another (core_clk_regs).
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# leaf buffer's input. Hung on the leaf itself, an SRAM 16 um away loaded it
# to 61 fF and arrived 50 ps after the leaf's registers (full-9's tree).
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
set sram_buffers 0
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_sram_[incr sram_buffers]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "cts_post.tcl: $name/clk on [$buffer getName], beside the leaf [$best getName] [expr {$nearest / 1000.0}] um away"
}

# Clock leaves
# A leaf here is a tree buffer that drives register clocks only, besides the
# dummy loads that the tree builder hangs on it for balance.
proc clock_leaf_sinks {inst} {
  if {![string match clkbuf_* [$inst getName]]} {
    return {}
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach pin [$net getITerms] {
    set load [$pin getInst]
    if {$load eq $inst || [string match clkload* [$load getName]]} {
      continue
    }
    if {[[$pin getMTerm] getName] ne "CLK" || ![string match SDF* [[$load getMaster] getName]]} {
      return {}
    }
    lappend sinks $pin
  }
  return $sinks
}
proc pin_centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers onto a nearer sibling leaf
# The tree builder left some registers on a leaf whose buffer stands up to
# 100 um off while a sibling leaf (same parent net, so the same depth) stands
# beside them. One of them saw 66 ps of clock slew at TT here against
# sign-off's 60 (full-7). A register that is more than 20 um nearer a sibling
# leaf's buffer than its own moves there.
set leaves_of {}
foreach inst [$block getInsts] {
  if {[llength [clock_leaf_sinks $inst]]} {
    dict lappend leaves_of [[$inst findITerm A] getNet] $inst
  }
}
set moved_sinks 0
dict for {parent leaves} $leaves_of {
  if {[llength $leaves] < 2} {
    continue
  }
  foreach leaf $leaves {
    foreach sink [clock_leaf_sinks $leaf] {
      set at [[$sink getInst] getLocation]
      set best ""
      foreach other $leaves {
        set length [distance $at [$other getLocation]]
        if {$other ne $leaf && ($best eq "" || $length < $nearest)} {
          set best $other
          set nearest $length
        }
      }
      if {$nearest + 20000 >= [distance $at [$leaf getLocation]]} {
        continue
      }
      $sink disconnect
      $sink connect [[$best findITerm Y] getNet]
      incr moved_sinks
    }
  }
}
puts "cts_post.tcl: $moved_sinks registers moved to a nearer sibling leaf"

# Leaf buffers to their registers
# Below some clock-gate copies the tree builder left a leaf buffer 30 to 70 um
# from the registers that it drives, and two such leaf nets came out at up to
# 104 ps of clock slew at TT against sign-off's 60 (eco-1). A leaf buffer
# that drives only register clocks and stands more than 20 um from their
# centre is moved there; the legalization at the end of this hook places it.
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $inst} {
      continue
    }
    if {[[$pin getMTerm] getName] ne "CLK" || ![string match SDF* [[[$pin getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || ![llength $xs]} {
    continue
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] bx by
  if {abs($bx - $cx) + abs($by - $cy) > 20000} {
    $inst setLocation $cx $cy
    incr moved_leaves
  }
}
puts "cts_post.tcl: $moved_leaves leaf buffers moved to their registers"

# Clock leaves over the slew target split in two
# Three registers on one leaf reached 61 to 67 ps of clock slew at TT in
# full-9, against sign-off's 60, where the placement estimate read 53 to 57.
# Over the register clock pins that the estimate put above 35 ps, the
# extracted slew came out at most 1.18 times the estimate, and TT read at
# most 0.94 of SS. A leaf is therefore split while one of its registers reads
# over 51 ps at SS on the estimate (60 / 1.18 / 0.94 is 54). The split is at
# the widest gap between its registers along the longer side of their box. A
# copy of its buffer on the same parent net takes the far group, and each
# buffer stands at the centre of its group.
proc split_leaf {inst sinks index} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] [[$sink getInst] getName] $sink]
  }
  set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $keyed]} {incr i} {
    set gap [expr {[lindex $keyed $i 0] - [lindex $keyed [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set near {}
  set far {}
  foreach item [lrange $keyed 0 [expr {$cut - 1}]] {
    lappend near [lindex $item 2]
  }
  foreach item [lrange $keyed $cut end] {
    lappend far [lindex $item 2]
  }
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$index]
  set copy_net [odb::dbNet_create $block clknet_split_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach sink $far {
    $sink disconnect
    $sink connect $copy_net
  }
  $inst setLocation {*}[pin_centre $near]
  $copy setLocation {*}[pin_centre $far]
  $copy setPlacementStatus PLACED
  puts "cts_post.tcl: [[[$inst findITerm Y] getNet] getName] ([llength $sinks] registers over\
    [expr {($span_x + $span_y) / 1000.0}] um) split at a gap of [expr {$widest / 1000.0}] um,\
    [llength $far] to [$copy getName]"
}

set_propagated_clock [all_clocks]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
set leaf_slew_target 51.0
set splits 0
for {set round 1} {1} {incr round} {
  estimate_parasitics -placement
  set over {}
  foreach inst [$block getInsts] {
    set sinks [clock_leaf_sinks $inst]
    if {[llength $sinks] < 2} {
      continue
    }
    set worst 0.0
    foreach sink $sinks {
      set name [string map {\\\[ \[ \\\] \]} "[[$sink getInst] getName]/CLK"]
      set slew [expr {[get_property [dict get $clock_pins $name] slew_max] * 1.0}]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $leaf_slew_target} {
      lappend over [list $inst $sinks $worst]
    }
  }
  if {![llength $over]} {
    break
  }
  if {$round > 4} {
    error "cts_post.tcl: [llength $over] clock leaves still over $leaf_slew_target ps after four rounds of splits"
  }
  foreach item $over {
    lassign $item inst sinks worst
    puts [format "cts_post.tcl: round %d, leaf %s at %.1f ps" $round [$inst getName] $worst]
    split_leaf $inst $sinks [incr splits]
  }
}
puts "cts_post.tcl: $splits clock leaves split for slew"

# rx_clk capture spine onto the pin, beside the tree builder's root
set rx_net [[$block findBTerm rx_clk] getNet]
[$::rx_spine_root findITerm A] connect $rx_net
foreach net [$block getNets] {
  if {[string match rx_spine* [$net getName]] || [string match rx_lane_clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Scan chains in leaf order
source [file join [file dirname [info script]] scan_restitch.tcl]

# Scan ports get a buffer, as the functional ports did at the floorplan
# Sign-off wants a buffer at every port that switches, and the stitched
# chains left 12 scan ports wired straight to a flop (full-6). The buffer
# also gives hold repair a cell to work behind on the scan-in paths, which
# missed hold by 5 to 18 ps at the chain heads.
proc port_buffered {bterm} {
  set net [$bterm getNet]
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {![llength $cells]} {
    return 1
  }
  foreach cell $cells {
    if {![string match BUF* $cell] && ![string match HB* $cell]} {
      return 0
    }
  }
  return 1
}
# The timer matches the database's names as they stand
proc sta_object {command name} {
  set found [$command -quiet $name]
  if {[llength $found] != 1} {
    error "cts_post.tcl: $command $name finds [llength $found] objects"
  }
  return $found
}
# The buffer insertion reads parasitics, which the edits above left stale
estimate_parasitics -placement
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  if {[port_buffered $bterm]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [sta_object get_nets [[$bterm getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name scan_port_buffer
  } else {
    insert_buffer -load_pins [sta_object get_ports $name] \
      -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name scan_port_buffer
  }
  if {![port_buffered $bterm]} {
    error "cts_post.tcl: $name still reaches a flop with no buffer"
  }
  incr port_buffers
}
puts "cts_post.tcl: $port_buffers scan ports buffered"

# Long register nets get a buffer
# The scan flops drive QN at one strength. Two landing-word registers of the
# band unit, whose nets spanned 84 and 95 um here, reached 335 ps of slew at
# SS once routed (full-7), against sign-off's 320, while placement estimated
# 210 and 235. A register whose QN net spans 70 um or more (half perimeter)
# drives it through a buffer beside its pin.
set long_nets {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span >= 70000} {
    lappend long_nets [list $qn $net]
  }
}
foreach item $long_nets {
  lassign $item qn net
  lassign [$qn getAvgXY] found x y
  insert_buffer -net [sta_object get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name register_buffer
  if {[llength [[$qn getNet] getITerms]] != 2} {
    error "cts_post.tcl: no buffer on [$net getName]"
  }
}
puts "cts_post.tcl: [llength $long_nets] long register nets buffered"

# Delay buffers off the latest branches (cts_trim.tcl)
source [file join [file dirname [info script]] cts_trim.tcl]

# Port budgets now count from the tree's mean arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# The scan enable is left free in the flow (FLOW_SCAN_ENABLE_FREE) so that
# repair sees the shift paths, but it changes only in shift, at 10 ns, and is
# held at 0 in func by sign-off. Timed at 1 GHz, its paths to the SE pins of
# the 558 clock gates and the core_clk flops came out 123 ps short after the
# gates were copied, and repair spent its passes on them. They are given the
# shift period here, as ten core_clk cycles.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

estimate_parasitics -placement

# Hold on the scan hops
# Most QN to SI hops meet hold by a few ps, and repair with the flow's 20 ps
# margin put a buffer on 13,369 of them. Hops that already meet hold by 5 ps
# are kept out of repair; the rest are repaired with the margin. The
# exception lives only in the flow's copy of the constraints, and sign-off
# times every SI pin.
# Only hops from flop to flop are kept out: a chain's head is reached from its
# port's buffer, and one head that met hold by more than 5 ps here missed by
# 17 ps at global route.
set met_hops {}
foreach pin [get_pins */SI] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack < 5} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set from_flop 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[string match SDF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set from_flop 1
    }
  }
  if {$from_flop} {
    lappend met_hops $pin
  }
}
puts "cts_post.tcl: [llength $met_hops] of [llength [get_pins */SI]] scan hops meet hold by 5 ps"
set_false_path -hold -to $met_hops

repair_timing_helper -setup

# Hold repair with the platform's delay cells
# Every SRAM input needs 50 ps of hold at every corner, and chains of BUFx2
# filled the bank channel (7,021 hold buffers there). The platform's list
# bars the HB delay cells with the other weak cells, so they are freed for
# this repair only and barred again after it.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
if {![llength $delay_cells]} {
  error "cts_post.tcl: no HB delay cell in the libraries"
}
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
