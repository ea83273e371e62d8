# Placement regions around the SRAMs
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns dbu} {
  return [expr {round($microns * $dbu)}]
}

# Channels
# The bank channel holds the read landing flops, bank select, subtract and
# write-back registers and later their hold buffers, and each row-buffer
# channel the landing flops of the buffer to its west. They get no partial
# blockage: the global placer charges a partial blockage's area to every
# region, which makes the update fences below diverge, and its target density
# already keeps every bin, the channels included, under PLACE_DENSITY.

# Offset update
# The update arithmetic is off the latency path and stays out of the bank
# channel, below and above the bank stacks. Its registers are split by bit:
# the low half of each goes below, the high half above, which follows the SRAM
# pins from the bottom of each bank upwards. Single control bits go below.
set widths {}
set update_registers {}
foreach pattern $::env(UPDATE_REGISTERS) {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
      if {![regexp {^(.*?)\\?\[(\d+)\\?\]} $name -> register bit]} {
        set register $name
        set bit 0
      }
      lappend update_registers [list $inst $register $bit]
      if {![dict exists $widths $register] || [dict get $widths $register] <= $bit} {
        dict set widths $register [expr {$bit + 1}]
      }
    }
  }
}
if {![llength $update_registers]} {
  error "keepouts.tcl: no offset-update register matches $::env(UPDATE_REGISTERS)"
}
set members(low) {}
set members(high) {}
foreach entry $update_registers {
  lassign $entry inst register bit
  set half [expr {2 * $bit < [dict get $widths $register] ? "low" : "high"}]
  dict set members($half) $inst 1
}

# Gates in the registers' fan-in, back to the previous registers
proc fanin {flops} {
  set cone {}
  set waiting [dict keys $flops]
  while {[llength $waiting]} {
    set waiting [lassign $waiting inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [dict exists $cone $driver] || [dict exists $flops $driver]} {
          continue
        }
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          continue
        }
        dict set cone $driver 1
        lappend waiting $driver
      }
    }
  }
  return $cone
}

# Only a gate whose every load is in the same half's group is fenced with it
proc prune {cone flops} {
  set changed 1
  while {$changed} {
    set changed 0
    foreach gate [dict keys $cone] {
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        set outside [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {$inst ne $gate && ![dict exists $cone $inst] && ![dict exists $flops $inst]} {
            incr outside
          }
        }
        if {$outside} {
          dict unset cone $gate
          set changed 1
          break
        }
      }
    }
  }
  return $cone
}

set cone(low) [fanin $members(low)]
set cone(high) [fanin $members(high)]
foreach gate [dict keys $cone(low)] {
  if {[dict exists $cone(high) $gate]} {
    dict unset cone(low) $gate
    dict unset cone(high) $gate
  }
}

# Each half is a fence sized for its cells at half density, against the bank stacks.
# The placers keep other cells out of a region, so a larger one would only waste area.
set density 0.5
set row_height [expr {round(0.27 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set origin [[$block getCoreArea] xMin]
set rows [[$block getCoreArea] yMin]
lassign [lsort -real -index 1 $plan(update_areas)] below above
foreach half {low high} area [list $below $above] {
  set cells [dict merge $members($half) [prune $cone($half) $members($half)]]
  set total 0
  foreach inst [dict keys $cells] {
    set master [$inst getMaster]
    set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
  }
  # The fence lies on the site and row grid, or the legalizer leaves cells across its sides
  lassign $area x0 y0 x1 y1
  set left [expr {$origin + int(ceil(double([to_dbu $x0 $dbu] - $origin) / $site)) * $site}]
  set right [expr {$origin + int(floor(double([to_dbu $x1 $dbu] - $origin) / $site)) * $site}]
  set width [expr {$right - $left}]
  set height [expr {int(ceil($total / $density / $width / $row_height)) * $row_height}]
  if {$half eq "low"} {
    set top [expr {$rows + int(floor(double([to_dbu $y1 $dbu] - $rows) / $row_height)) * $row_height}]
    set box [list $left [expr {$top - $height}] $right $top]
  } else {
    set bottom [expr {$rows + int(ceil(double([to_dbu $y0 $dbu] - $rows) / $row_height)) * $row_height}]
    set box [list $left $bottom $right [expr {$bottom + $height}]]
  }
  if {$height > [to_dbu [expr {$y1 - $y0}] $dbu]} {
    error "keepouts.tcl: the update_$half cells need more than the area beside the banks"
  }
  set region [odb::dbRegion_create $block "update_$half"]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "update_$half"]
  foreach inst [dict keys $cells] {
    $group addInst $inst
  }
  puts [format "keepouts.tcl: update_%s holds %d registers and %d gates, %.0f um2 in %.1f um of height" \
    $half [dict size $members($half)] [expr {[dict size $cells] - [dict size $members($half)]}] \
    [expr {$total / $dbu / $dbu}] [expr {double($height) / $dbu}]]
}
