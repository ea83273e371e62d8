# Timing repair of a functional ECO's cone, between the patch and the detailed
# route
package require json

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stream [open $::env(ECO_CONE)]
set cone [json::json2dict [read $stream]]
close $stream

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $results/eco_1_grt.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
# The flow leaves the scan enable free; sign-off's functional mode holds it low
set ::env(FLOW_SCAN_ENABLE_FREE) 0
read_sdc $::env(ECO_REPAIR_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set log [open $reports/eco_repair.log w]

proc note {text} {
  puts $::log $text
  puts $text
}

proc slack_note {label} {
  estimate_parasitics -placement
  note [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d slew and %d capacitance violations" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc is_fill {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

# The cone's gates may change; its new registers and every cell of the
# routed block stay as they are
set own [dict create]
dict for {name cell} [dict get $cone cone_cells] {
  dict set own eco_$name 1
}

set fill {}
set before [dict create]
set found_own 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  if {[dict exists $own [$inst getName]]} {
    incr found_own
  } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
    $inst setDoNotTouch 1
  }
}
if {$found_own != [dict size $own]} {
  error "eco_repair: [dict size $own] gates of the cone expected, $found_own found"
}
note "eco_repair: [llength $fill] fill cells out, $found_own gates of the cone free to change"

source $::env(FASTROUTE_TCL)
global_route -start_incremental
slack_note before

# Synthesis maps the cone mostly to RVT. Each gate goes to the SLVT cell of
# its footprint first, which leaves every cell in place.
set swapped 0
dict for {name flag} $own {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL fast]} {
    $inst swapMaster [$db findMaster $fast]
    incr swapped
  }
}
note "eco_repair: $swapped gates of the cone to SLVT"
slack_note "after the Vt swap"

# Slew on the nets that reach the cone. The margins stand for the routed
# wires, whose slew sign-off read up to 70 ps above the placement estimate.
# Nets of the routed block that no gate of the cone touches are held, since
# the resizer cannot buffer ahead of a held load (RSZ-3006).
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set reaches_cone 0
  foreach iterm [$net getITerms] {
    if {[dict exists $own [[$iterm getInst] getName]]} {
      set reaches_cone 1
      break
    }
  }
  if {!$reaches_cone} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 25 -cap_margin 10
foreach net $held {
  $net setDoNotTouch 0
}
slack_note "after repair_design"

# Setup, with a margin over the placement estimate. Buffer removal and gate
# cloning are left out: both disconnect pins of held cells (ODB-0370).
repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) -sequence "sizeup,swap,buffer"
slack_note "after repair_timing"

# What is still short of the margin lies partly in the routed block's gates
# just ahead of the cone. Up to four levels of them may change Vt in place,
# which keeps their pins, wires and neighbours. A faster gate takes up to
# about 20 ps from the hold slack of the paths through it, so only gates with
# enough hold slack in the routed block at the fast corner take part (from
# eco_hold_survey.tcl). Hold buffers, registers and the clock tree stay held,
# and pins are not swapped, since that would need new wires.
set hold_slack [dict create]
set stream [open $::env(ECO_HOLD_SURVEY)]
foreach line [split [string trim [read $stream]] \n] {
  dict set hold_slack {*}$line
}
close $stream

proc vt_candidate {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  return [expr {[dict exists $::before $name] && ![dict exists $::own $name]
    && [dict exists $::hold_slack $name] && [dict get $::hold_slack $name] >= $::env(ECO_REPAIR_HOLD_FLOOR)
    && ![string match hold* $name] && ![$master isSequential] && [$master getType] eq "CORE"
    && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]]}]
}

set level {}
foreach inst [$block getInsts] {
  if {[dict exists $own [$inst getName]] || ![dict exists $before [$inst getName]]} {
    lappend level [$inst getName]
  }
}
set ahead [dict create]
for {set depth 0} {$depth < 4} {incr depth} {
  set next {}
  foreach name $level {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if {[$driver isOutputSignal] && [vt_candidate $inst] && ![dict exists $ahead [$inst getName]]} {
          dict set ahead [$inst getName] 1
          $inst setDoNotTouch 0
          lappend next [$inst getName]
        }
      }
    }
  }
  set level $next
}
set vt_free [dict size $ahead]
repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap -skip_last_gasp
slack_note "after the Vt swap of $vt_free gates of the routed block"

# Only the cone's gates and the new buffers move in legalization
dict for {name state} $before {
  if {![dict exists $own $name]} {
    [$block findInst $name] setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# Every net on a new, resized or moved cell is routed again. A gate of the
# routed block that changed Vt keeps its wires, since its pins are the same.
proc same_pins {old new} {
  set shapes {}
  foreach master [list $old $new] {
    set pins {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend pins [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend shapes [lsort $pins]
  }
  return [expr {[lindex $shapes 0] eq [lindex $shapes 1] && [$old getWidth] == [$new getWidth]}]
}

set touched [dict create]
set vt_swapped 0
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y status
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
    if {$now eq [list $master $x $y]} {
      continue
    }
    if {![dict exists $own $name]} {
      if {[lrange $now 1 2] ne [list $x $y] || ![same_pins [$db findMaster $master] [$inst getMaster]]} {
        error "eco_repair: $name of the routed block changed from $master at $x $y to $now"
      }
      incr vt_swapped
      note "Vt swapped $name: $master to [lindex $now 0]"
      continue
    }
    incr changed
    note "changed $name: $master at $x $y to $now"
  } else {
    $inst setPlacementStatus PLACED
    incr added
    note "added $name: $now"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco_repair: $name was removed"
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "eco_repair: $added cells added, $changed gates of the cone resized or moved, $vt_swapped gates of the routed block Vt swapped, [dict size $touched] nets routed again"
slack_note "after legalization"

# Fill back, each cell where no other cell now stands
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach cell $fill {
  lassign $cell name master x y orient status
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set clear 1
  if {[dict exists $taken [$box yMin]]} {
    foreach span [dict get $taken [$box yMin]] {
      if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    $inst setPlacementStatus $status
    incr restored
  } else {
    odb::dbInst_destroy $inst
  }
}
note "eco_repair: $restored fill cells back in their places, [expr {[llength $fill] - $restored}] left out"

global_connect
global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
write_db $results/eco_1_grt.odb
close $log
