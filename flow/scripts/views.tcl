# Hand-off views of the routed block: the timing model of one corner, and the
# LEF abstract with the slow corner. Each corner runs in a session of its own,
# because with several corners loaded the fast model takes the slow corner's
# clock-to-output and would hide hold misses at the top.

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The model's arcs start at the pins, so the SDC is read without its driving cells
set ::clock_tree_built 1
set ::env(FLOW_NO_DRIVING_CELL) 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# write_timing_model adds the source latency, which the block does not have
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lacebark_cce_$corner $out/lacebark_cce_$corner.lib

if {$corner eq "slow"} {
  # Abstract: M1 to M7 occupied over the whole block. M8 and M9 hold only the
  # grid, so the chip may route over the block between the straps: M8 keeps the
  # straps themselves as obstructions, and M9's straps are the supply pins.
  set lef $out/lacebark_cce.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
          continue
        }
        lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  if {![llength $straps]} {
    error "views.tcl: no M8 strap found for the abstract"
  }

  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set skip 0
  set replaced {}
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^  END} $line]} {
      set in_obs 0
      set skip 0
      lappend kept "    LAYER M8 ;" {*}$straps
    } elseif {$in_obs && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
      set skip [expr {$layer in {M8 M9}}]
      if {$skip} {
        lappend replaced $layer
      }
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  if {[lsort $replaced] ne {M8 M9}} {
    error "views.tcl: abstract obstructions on M8 and M9 not found (found: $replaced)"
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "views.tcl: abstract with [llength $straps] M8 strap obstructions, M9 left to the supply pins"
}
