# Pin placement, in the plan's order along each edge
source $::env(FLOORPLAN_PLAN)

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread pins evenly from start to end along one edge, each on a routing track
proc place_edge {side pins start end} {
  set layers {west M4 east M4 north M5 south M5}
  set layer [dict get $layers $side]
  set pitch [expr {($end - $start) / [llength $pins]}]
  if {$pitch < 0.096} {
    error "pins.tcl: [llength $pins] pins do not fit on the $side edge"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]
  set index 0
  foreach pin $pins {
    if {[llength [get_ports -quiet $pin]] != 1} {
      error "pins.tcl: no port $pin"
    }
    set along [expr {$start + ($index + 0.5) * $pitch}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $side {
      west { set location [list 0 $along]; set size {0.24 0.024} }
      east { set location [list $die_x1 $along]; set size {0.24 0.024} }
      south { set location [list $along 0]; set size {0.024 0.24} }
      north { set location [list $along $die_y1]; set size {0.024 0.24} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

lassign $plan(core) core_x0 core_y0 core_x1 core_y1
set centre_x [expr {($core_x0 + $core_x1) / 2}]

# West: lanes 0 to 7 from the south, the forwarded clock and its reset, then lanes 8 to 15
set west [concat [bits rx_data 0 95] rx_clk rx_rst_n [bits rx_data 96 191]]
place_edge west $west $core_y0 $core_y1

# East: pixels in bit order from the south, with the marks and the handshake in the middle
set marks [concat out_valid out_ready out_row_start out_row_end out_frame_start out_frame_end [bits out_row 0 12]]
set east [concat [bits out_data 0 127] $marks [bits out_data 128 255]]
place_edge east $east $core_y0 $core_y1

# North: APB around apb_clk, over the register file at the centre
set north [concat [bits apb_paddr 0 13] apb_psel apb_penable apb_pwrite [bits apb_pwdata 0 31] \
  apb_clk apb_rst_n [bits apb_prdata 0 31] apb_pready apb_pslverr]
set north_pitch 1.0
set north_span [expr {[llength $north] * $north_pitch}]
place_edge north $north [expr {$centre_x - $north_span / 2}] [expr {$centre_x + $north_span / 2}]

# South: core_clk at the centre, the rx_clk chains' ports towards the west
set south [concat [bits scan_in 0 7] [bits scan_out 0 7] core_rst_n core_clk scan_en \
  [bits scan_in 8 15] [bits scan_out 8 15]]
set south_pitch 2.0
set south_span [expr {[llength $south] * $south_pitch}]
place_edge south $south [expr {$centre_x - $south_span / 2}] [expr {$centre_x + $south_span / 2}]

# Every port must have been placed above
foreach port [get_ports *] {
  set name [get_name $port]
  if {[lsearch -exact [concat $west $east $north $south] $name] < 0} {
    error "pins.tcl: port $name has no place in the pin order"
  }
}
