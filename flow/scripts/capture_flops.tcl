# Capture flops, each fixed in the row nearest its rx_data pin
#
# Every rx_data pin goes straight into its capture flop, which is found from
# the pin's net. The flop is placed at the west edge in the row nearest the
# pin, just east of the end cap, so the twelve flops of a lane form a cluster
# that the rx_clk tree reaches with little skew. Fixed places are used
# because the global placer diverged on placement regions of this size.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows that start at the core's west edge, and what already sits there
set west [[$block getCoreArea] xMin]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == $west} {
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] $row]
  }
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMin] < $west + 20 * $dbu} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_x {row_box width taken} {
  lassign $row_box y0 y1 x0 row
  set site [[$row getSite] getWidth]
  set x $x0
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $taken {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $y0 < $by1 && $bx0 < $x + $width && $x < $bx1} {
        set x [expr {$x0 + (($bx1 - $x0 + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  return $x
}

set placed 0
for {set bit 0} {$bit < 192} {incr bit} {
  set bterm [$block findBTerm "rx_data\[$bit\]"]
  if {$bterm eq "NULL"} {
    error "capture_flops.tcl: no pin rx_data\[$bit\]"
  }
  set loads [[$bterm getNet] getITerms]
  set iterm [lindex $loads 0]
  if {[llength $loads] != 1 || [[$iterm getMTerm] getName] ne "D" || ![[[$iterm getInst] getMaster] isSequential]} {
    error "capture_flops.tcl: rx_data\[$bit\] does not go straight into one capture flop"
  }
  set flop [$iterm getInst]
  set pin [$bterm getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$flop getMaster] getWidth]

  # Nearest row first, or the next nearest where its west end is taken
  set ranked [lsort -integer -index 0 [lmap row $rows {
    list [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2 - $pin_y)}] $row
  }]]
  set done 0
  foreach candidate [lrange $ranked 0 5] {
    set row_box [lindex $candidate 1]
    set x [free_x $row_box $width $taken]
    if {$x - [lindex $row_box 2] > 2 * $dbu} {
      continue
    }
    set row [lindex $row_box 3]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [lindex $row_box 0]
    $flop setPlacementStatus FIRM
    lappend taken [list $x [lindex $row_box 0] [expr {$x + $width}] [lindex $row_box 1]]
    set done 1
    break
  }
  if {!$done} {
    error "capture_flops.tcl: no free place beside rx_data\[$bit\]"
  }
  incr placed
}
puts "capture_flops.tcl: $placed capture flops fixed beside their pins"
