# Clock-tree preparation
#
# The SRAM clock pins are taken off core_clk here and hung on the register
# tree afterwards (cts_post.tcl). Left on, the tree builder gives the seven
# macros a tree of their own and clocks them well ahead of the flops around
# them, which costs hold buffers at every SRAM input.

set block [ord::get_db_block]
set db [ord::get_db]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "core_clk"} {
    error "cts_pre.tcl: [$inst getName]/clk is not on core_clk"
  }
  $pin disconnect
  lappend ::sram_clock_pins [$inst getName]
}
if {[llength $::sram_clock_pins] != 7} {
  error "cts_pre.tcl: found [llength $::sram_clock_pins] SRAMs, expected 7"
}

# The platform's clock wire of 51 ohm/um is about M3. The trunk is routed on
# M5 and above (19 ohm/um), so the tree is sized for M5.
set_wire_rc -clock -layer M5

# Clock gates at the leaves
# A gate drives up to 1,337 registers spread over half the die, so the tree
# builder hangs a tree of four levels below it and clocks it early, and the
# gated trees came out 148 ps apart from the free registers (runs/cts-2.rst).
# Each gate is copied here once for every cluster of about 24 of its
# registers and placed at the cluster's centre. The copies share the gate's
# enable and scan enable, so the registers see the same clock as before, and
# the copies stand at the leaf level of one tree.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink pin x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_sinks [lrange $sorted $half end] $size]]
}

set gate_master [$db findMaster ICGx2_ASAP7_75t_L]
set gate_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated_net getITerms] {
    if {[$pin getInst] eq $gate} {
      continue
    }
    if {[[$pin getMTerm] getName] ne "CLK"} {
      error "cts_pre.tcl: [[$pin getInst] getName] on [$gated_net getName] is not a register clock"
    }
    lassign [$pin getAvgXY] found x y
    lappend sinks [list $pin $x $y]
  }
  set clusters [split_sinks $sinks 24]
  $gate swapMaster $gate_master
  set copy 0
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach sink $cluster {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    if {$copy == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block $gate_master "[$gate getName]_$copy"]
      foreach terminal {CLK ENA SE} {
        [$target findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_$copy"]
      [$target findITerm GCLK] connect $net
      foreach sink $cluster {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $net
      }
    }
    $target setLocation $x $y
    $target setPlacementStatus PLACED
    incr copy
    incr gate_count
  }
}
puts "cts_pre.tcl: $gate_count clock gates after the copies"

# rx_clk capture spine
# The 192 capture flops get a tree of their own, built by hand and joined to
# rx_clk only after the tree builder has run (cts_post.tcl). Left on rx_clk,
# the builder buffered the spine again and balanced it to the other 2,290
# rx_clk registers, which put the capture flops 263 ps behind the pin.
# The spine has a root buffer at the pin, a branch buffer for each half of
# the strip and one leaf buffer per lane, placed among the lane's twelve flops.
set rx_net [[$block findBTerm rx_clk] getNet]
set pin_box [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set capture {}
set leaves {}
set ::rx_spine_root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] rx_spine_root]
$::rx_spine_root setLocation [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$::rx_spine_root setPlacementStatus PLACED
set spine [odb::dbNet_create $block rx_spine]
[$::rx_spine_root findITerm Y] connect $spine
# Odb keeps the netlist's escapes, as in u_sensor.g_lane\[3\].u_lane.capture\[7\]
foreach inst [$block getInsts] {
  if {[regexp {^u_sensor\.g_lane\\?\[(\d+)\\?\]\.u_lane\.capture\\?\[} [$inst getName] -> lane]} {
    dict lappend capture $lane $inst
  }
}
for {set lane 0} {$lane < 16} {incr lane} {
  set flops [expr {[dict exists $capture $lane] ? [dict get $capture $lane] : {}}]
  if {[llength $flops] != 12} {
    error "cts_pre.tcl: lane $lane has [llength $flops] capture flops, expected 12"
  }
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set x [expr {max($x, $fx)}]
    incr y $fy
  }
  set leaf [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] rx_lane_leaf_$lane]
  $leaf setLocation [expr {$x + [[[lindex $flops 0] getMaster] getWidth]}] [expr {$y / 12}]
  $leaf setPlacementStatus PLACED
  dict lappend leaves [expr {$lane / 8}] $leaf
  set lane_net [odb::dbNet_create $block rx_lane_clock_$lane]
  [$leaf findITerm Y] connect $lane_net
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    if {[$clock_pin getNet] ne $rx_net} {
      error "cts_pre.tcl: [$flop getName] is not clocked by rx_clk"
    }
    $clock_pin disconnect
    $clock_pin connect $lane_net
  }
}

# A branch buffer in the middle of each half of the strip drives that
# half's eight leaves, and the root at the pin drives the two branches over
# equal wires. Driven from the pin along the whole strip, the leaves came out
# 37 ps apart between the middle and the ends.
foreach half {0 1} name {south north} {
  set x 0
  set y 0
  foreach leaf [dict get $leaves $half] {
    lassign [$leaf getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  set branch [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] rx_spine_branch_$name]
  $branch setLocation [expr {$x / 8}] [expr {$y / 8}]
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect $spine
  set branch_net [odb::dbNet_create $block rx_spine_$name]
  [$branch findITerm Y] connect $branch_net
  foreach leaf [dict get $leaves $half] {
    [$leaf findITerm A] connect $branch_net
  }
}

# One tree for the whole clock, so that the gates' branches are balanced
# against the free registers. Listed net by net (-clk_nets), every gated net
# was a root of its own and the branches came out 244 ps apart (runs/cts-2.rst).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
