# Clock-tree preparation
#
# The SRAM clock pins are taken off core_clk here and hung on the register
# tree afterwards (cts_post.tcl). Left on, the tree builder gives the seven
# macros a tree of their own and clocks them well ahead of the flops around
# them, which costs hold buffers at every SRAM input.

set block [ord::get_db_block]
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

# rx_clk spine
# The 192 capture flops get a tree of their own: a root buffer at the rx_clk
# pin drives a spine along the sensor strip with one leaf buffer per lane,
# placed among the lane's twelve flops. The tree builder buffers the spine and
# the lane nets again but keeps their shape, and the rest of the rx domain gets
# its tree from the pin as before.
set rx_net [[$block findBTerm rx_clk] getNet]
set pin_box [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set db [ord::get_db]
set capture {}
set root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] rx_spine_root]
$root setLocation [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $rx_net
set spine [odb::dbNet_create $block rx_spine]
[$root findITerm Y] connect $spine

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
  [$leaf findITerm A] connect $spine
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

# The gated trees are balanced by level against the free ones. Built one by
# one as separate nets (-clk_nets), they came out 244 ps apart on place-6;
# with -balance_levels over the whole tree, 148 ps (runs/cts-2.rst).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list $::env(CTS_BUF_LIST)]
