# Functional ECO on the routed block: the changed cones go in, are placed with
# every other cell locked, and get their global routes
package require json

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stream [open $::env(ECO_CONE)]
set cone [json::json2dict [read $stream]]
close $stream

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set log [open $reports/eco_patch.log w]

proc note {text} {
  puts $::log $text
  puts $text
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco_patch: no master $name"
  }
  return $master
}

# The database keeps the netlist's escaped brackets in names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells of the routed block before the change
set frozen_insts [dict create]
foreach inst [$block getInsts] {
  dict set frozen_insts [$inst getName] [$inst getPlacementStatus]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# New cells and registers
# A resynthesized cell keeps its number behind a prefix, since the routed
# block's numbers are another synthesis run's. Registers keep their names.
set new_insts {}
set net_of [dict create]
set cells [dict get $cone cone_cells]
set registers [dict get $cone added_registers]
set scan_twin {DFFHQN SDFH DFFLQN SDFL}

dict for {name cell} $cells {
  set inst [odb::dbInst_create $block [master_of [dict get $cell type]] eco_$name]
  lappend new_insts $inst
  dict set cell_inst $name $inst
}
dict for {name type} $registers {
  if {![regexp {^(DFFHQN|DFFLQN)(x[0-9]+_ASAP7_75t_[A-Z]+)$} $type -> kind rest]} {
    error "eco_patch: register $name is a $type, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [master_of "[string map $scan_twin $kind]$rest"] [db_name $name]]
  lappend new_insts $inst
  dict set cell_inst $name $inst
}

# Nets driven by the new cells
set outputs {Y CON SN H L Q QN GCLK}
foreach group {cone_cells register_pins} {
  dict for {name pins} [dict get $cone $group] {
    if {$group eq "cone_cells"} {
      set pins [dict get $pins pins]
    } elseif {![dict exists $registers $name]} {
      continue
    }
    dict for {pin nets} $pins {
      if {$pin in $outputs} {
        set net [odb::dbNet_create $block eco_net[lindex $nets 0]]
        dict set net_of [lindex $nets 0] $net
        [[dict get $cell_inst $name] findITerm $pin] connect $net
      }
    }
  }
}

proc routed_net {net} {
  if {[dict exists $::net_of $net]} {
    return [dict get $::net_of $net]
  }
  set frozen [dict get $::cone boundary $net]
  if {$frozen eq "null"} {
    error "eco_patch: boundary net $net has no driver in the patch"
  }
  set found [find_net $frozen]
  if {$found eq "NULL"} {
    error "eco_patch: the routed block has no net $frozen"
  }
  return $found
}

# Inputs of the new cells
set touched [dict create]
dict for {name cell} $cells {
  dict for {pin nets} [dict get $cell pins] {
    if {$pin ni $outputs} {
      set net [routed_net [lindex $nets 0]]
      [[dict get $cell_inst $name] findITerm $pin] connect $net
      dict set touched [$net getName] 1
    }
  }
}

# Changed registers take their new D, and the old cone loses that load
set released {}
dict for {name frozen} [dict get $cone changed_registers] {
  set inst [find_inst $frozen]
  if {$inst eq "NULL"} {
    error "eco_patch: the routed block has no register $frozen"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  set net [routed_net [lindex [dict get $cone register_pins $name D] 0]]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] 1
  dict set touched [$old getName] 1
  lappend released $old
  note "register $frozen: D from [$old getName] to [$net getName]"
}

dict for {name type} $registers {
  set inst [dict get $cell_inst $name]
  set net [routed_net [lindex [dict get $cone register_pins $name D] 0]]
  [$inst findITerm D] connect $net
  dict set touched [$net getName] 1
}

# Dead gates of the old cones
# A net can reach the queue more than once (two registers on one old D net, a
# gate that feeds two dead gates), so the queue holds names, and a net that is
# already gone is passed over.
set removed {}
set queue {}
foreach net $released {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend queue [$input getName]
        dict set touched [$input getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
note "removed cells: [llength $removed]"
foreach name $removed {
  note "  $name"
}

# Targets: the mean of each new cell's neighbours, the new ones refined in turn
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set target [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $frozen_insts [$other getName]]} {
        lassign [centre $other] x y
      } elseif {[dict exists $target [$other getName]]} {
        lassign [dict get $target [$other getName]] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Clock and scan of each new register
# The flop hangs on the rx_clk or core_clk leaf nearest its target, and joins
# the scan chain in front of the nearest flop on that leaf. The tree itself
# is left as built.
dict for {name type} $registers {
  set inst [dict get $cell_inst $name]
  lassign [dict get $target [$inst getName]] x y
  set clock [lindex [dict get $cone register_pins $name CLK] 0]
  if {[$block findBTerm $clock] eq "NULL"} {
    error "eco_patch: register $name is clocked by $clock, which is not a clock port"
  }
  set best ""
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_$clock [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
  }
  set leaf [lindex $best 1]
  set nearest ""
  foreach iterm [$leaf getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [string match SDF* [[$sink getMaster] getName]]} {
      lassign [centre $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $sink]
      }
    }
  }
  set next [lindex $nearest 1]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set chain [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $chain
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach net [list $leaf $chain [[$next findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  note "register $name: clock leaf [$leaf getName], scan in front of [$next getName] (from [$chain getName])"
}

# Placement
# Each new cell goes into the run of fill cells nearest its target that is
# wide enough, and only the fill cells under it are removed. Every other cell
# stays where it is, and the fill that is not under a new cell keeps its
# names, which a full refill would renumber row by row.
proc is_fill {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]

# Cells of each row, by their lower edge
set in_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![dict exists $frozen_insts [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend in_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set removed_fill {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_insts] {
  lassign [dict get $target [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 site orient
    set rise [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$rise > 12 * $row_height || ![dict exists $in_row $row_y]} {
      continue
    }
    # Runs of free sites and fill, between the other cells of the row
    set cells [lsort -integer -index 0 [dict get $in_row $row_y]]
    set run_start $row_x0
    foreach cell [concat $cells [list [list $row_x1 $row_x1 {}]]] {
      lassign $cell x0 x1 other
      if {$other ne "" && [is_fill $other]} {
        continue
      }
      set run_end $x0
      if {$run_end - $run_start >= $width} {
        set left [expr {$x - $width / 2}]
        set left [expr {max($run_start, min($left, $run_end - $width))}]
        set left [expr {$row_x0 + (($left - $row_x0 + $site / 2) / $site) * $site}]
        if {$left < $run_start} {
          incr left $site
        }
        if {$left + $width <= $run_end} {
          set cost [expr {abs($left + $width / 2 - $x) + $rise}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $left $orient]
          }
        }
      }
      set run_start [expr {max($run_start, $x1)}]
    }
  }
  if {$best eq ""} {
    error "eco_patch: no room near the target of [$inst getName]"
  }
  lassign $best cost row_y left orient
  set kept {}
  foreach cell [dict get $in_row $row_y] {
    lassign $cell x0 x1 other
    if {$other ne "" && [is_fill $other] && $x0 < $left + $width && $x1 > $left} {
      lappend removed_fill [$other getName]
      odb::dbInst_destroy $other
    } else {
      lappend kept $cell
    }
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  lappend kept [list $left [expr {$left + $width}] $inst]
  dict set in_row $row_y $kept
  note [format "placed %s %s at %d %d, %.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
    $left $row_y [expr {$cost / double([$block getDbUnitsPerMicron])}]]
}
note "fill cells removed under the new cells: [llength $removed_fill]"
foreach name $removed_fill {
  note "  $name"
}
check_placement -verbose

# Supplies, and new routes for every net whose pins changed
global_connect
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  note "reroute $name"
}
dict for {net dbnet} $net_of {
  note "new net [$dbnet getName]"
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
note "nets rerouted: $rerouted, new nets: [dict size $net_of], new cells: [llength $new_insts]"

write_db $results/eco_1_grt.odb
close $log
