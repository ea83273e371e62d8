# Flavour-swap ECO on the routed block
#
# Swaps cells to another threshold-voltage flavour of the same cell. The
# flavours share their footprint and pins, so no cell moves, no wire changes
# and the block needs no new routing (runs/eco-1.rst). Each session times one
# corner: with two loaded, a session mixed their delays.

set step $::env(ECO_STEP)
set pass $::env(ECO_PASS)
set last_pass $::env(ECO_LAST_PASS)
set results $::env(RESULTS_DIR)
set spef $results/5_eco.spef
set hold_list $results/5_eco_hold.txt
set fast_figures $results/5_eco_fast.txt
set hold_swaps $results/5_eco_hold_swaps.txt
set refused $results/5_eco_refused.txt
set settled $results/5_eco_settled
set margin 5.0

if {$step ni {fast slow}} {
  error "eco.tcl: unknown ECO_STEP $step"
}

# Start of the stage
if {$pass == 0} {
  file delete $hold_list $fast_figures $settled
  close [open $hold_swaps w]
  close [open $refused w]
}

if {$step eq "slow"} {
  set libs $::env(SLOW_LIB_FILES)
} else {
  set libs $::env(FAST_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
if {$pass == 0 || ($step eq "slow" && $pass == 1)} {
  read_db $results/5_3_fillcell.odb
} else {
  read_db $results/5_route.odb
}

if {$pass == 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# The func mode as sign-off reads it: the flow's own runs leave the scan
# enable free (FLOW_SCAN_ENABLE_FREE), sign-off holds it low
set ::env(SIGNOFF_MODE) func
set ::env(FLOW_SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_figures {} {
  return [dict create \
    setup [sta::format_time [sta::worst_slack_cmd max] 2] \
    tns [sta::format_time [sta::total_negative_slack_cmd max] 2] \
    hold [sta::format_time [sta::worst_slack_cmd min] 2] \
    slew [sta::max_slew_violation_count]]
}

proc eco_report {label figures} {
  dict with figures {
    puts "eco.tcl: $label: setup $setup ps, TNS $tns ps, hold $hold ps, $slew pins over the slew limit"
  }
}

proc eco_master {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] getName]
}

# The same cell in another flavour: SL (SLVT), L (LVT) or R (RVT)
proc eco_flavour {master flavour} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
    return $stem$flavour
  }
  return ""
}

proc eco_flavour_of {master} {
  regexp {_(R|L|SL)$} $master -> flavour
  return $flavour
}

proc eco_is_register {master} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]
}

# Swap one cell; returns 1 when it changed
proc eco_swap {inst flavour why} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch]} {
    return 0
  }
  set master [eco_master $inst]
  set target [eco_flavour $master $flavour]
  if {$target eq "" || $target eq $master} {
    return 0
  }
  set old_width [[$db_inst getMaster] getWidth]
  replace_cell [get_full_name $inst] $target
  set new [$db_inst getMaster]
  if {[$new getName] ne $target || [$new getWidth] != $old_width} {
    error "eco.tcl: [get_full_name $inst] did not become $target of the same width"
  }
  puts "eco.tcl: [get_full_name $inst] $master -> $target ($why)"
  return 1
}

# Combinational cells of a path's data part, up to the launching register
proc eco_data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [$pin instance]
    if {[string match */CLK [get_full_name $pin]]} {
      break
    }
    if {[eco_is_register [eco_master $inst]]} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# SLVT on the data cells of the given paths, worst first and by endpoint
# name at equal slack; returns the cells swapped with their old masters.
# The paths are read before the first swap, since a path end is not valid
# once the timing changes.
proc eco_speed_up {path_ends why} {
  set ranked {}
  foreach path_end $path_ends {
    lappend ranked [list [$path_end slack] [get_full_name [get_property $path_end endpoint]] \
                      [eco_data_cells $path_end]]
  }
  set swapped {}
  foreach item [lsort -real -index 0 [lsort -index 1 $ranked]] {
    lassign $item slack endpoint cells
    foreach inst $cells {
      set master [eco_master $inst]
      if {[eco_swap $inst SL "$why [format %.1f [expr {$slack * 1e12}]]"]} {
        lappend swapped [list $inst $master]
      }
    }
  }
  return $swapped
}

# Worst setup slack at a cell's inputs and at its outputs, "" where no path
# is constrained; the clock pin is left out
proc eco_setup_sides {inst} {
  set inputs ""
  set outputs ""
  foreach pin [get_pins -of_objects $inst] {
    if {[string match */CLK [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      if {$inputs eq "" || $slack < $inputs} {
        set inputs $slack
      }
    } elseif {$outputs eq "" || $slack < $outputs} {
      set outputs $slack
    }
  }
  return [list $inputs $outputs]
}

proc eco_under {slack margin} {
  return [expr {$slack ne "" && $slack < $margin}]
}

proc eco_ps {slack} {
  if {$slack eq ""} {
    return "unconstrained"
  }
  return "[format %.1f $slack] ps"
}

# Pins over the slew limit, read from the violator report; a line that does
# not parse stops the stage
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line in {"" "max slew"} || [string match Pin* $line] || [string match ---* $line]
        || [string match {*No common period*} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "eco.tcl: unparsed line of the slew report: $line"
    }
    lappend pins $name
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco.tcl: [llength $pins] slew pins read, [sta::max_slew_violation_count] reported"
  }
  return $pins
}

proc eco_read_lines {file} {
  set in [open $file]
  set lines [split [string trim [read $in]] \n]
  close $in
  return [lsearch -all -inline -not -exact $lines ""]
}

proc eco_write_lines {file lines} {
  set out [open $file w]
  puts -nonewline $out [join [lmap line $lines {string cat $line \n}] ""]
  close $out
}

set figures [eco_figures]
eco_report "$step corner, pass $pass, fresh timing" $figures

# Hold round at the fast corner
# The slow session that follows swaps the launching registers, since only
# there can it check their setup.
if {$step eq "fast"} {
  set launchers [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max 0] {
    set start [get_property $path_end startpoint]
    set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
    if {[$start is_top_level_port]} {
      puts "eco.tcl: hold miss of $slack ps from port [get_full_name $start], left as it is"
      continue
    }
    set name [get_full_name [$start instance]]
    if {![eco_is_register [eco_master [$start instance]]]} {
      puts "eco.tcl: hold miss of $slack ps from $name, not a register, left as it is"
      continue
    }
    if {![dict exists $launchers $name] || $slack < [dict get $launchers $name]} {
      dict set launchers $name $slack
    }
  }
  set lines {}
  foreach name [lsort [dict keys $launchers]] {
    puts "eco.tcl: hold miss of [dict get $launchers $name] ps launched by $name"
    lappend lines [list $name [dict get $launchers $name]]
  }
  eco_write_lines $hold_list $lines
  eco_write_lines $fast_figures [list [dict merge [dict create pass $pass] $figures]]
  puts "eco.tcl: hold round, [llength $lines] registers launch failing hold paths"
  exit
}

set changes 0
set held [dict create]
foreach line [eco_read_lines $hold_swaps] {
  dict set held {*}$line
}
set refusals [eco_read_lines $refused]

# The last pass only reports
if {$pass < $last_pass} {

  # Earlier hold swaps in fresh timing
  # Timing read in place after swaps has come out hundreds of ps wrong
  # (eco-1), so each hold swap is checked again here. One that misses its
  # margin is undone and not tried again.
  dict for {name master} $held {
    set inst [get_cells $name]
    lassign [eco_setup_sides $inst] inputs outputs
    if {[eco_under $inputs $margin] || [eco_under $outputs $margin]} {
      eco_swap $inst [eco_flavour_of $master] "guard, fresh timing: setup [eco_ps $inputs] at inputs, [eco_ps $outputs] at outputs"
      dict unset held $name
      lappend refusals $name
      incr changes
    } else {
      puts "eco.tcl: guard, fresh timing: $name keeps setup [eco_ps $inputs] at inputs, [eco_ps $outputs] at outputs"
    }
  }

  # rx_clk spine to RVT
  # Sign-off holds the registers on port paths to 5% of the period about the
  # mean arrival of all rx_clk registers. The capture flops, on their own
  # spine, came 2 to 3 ps too early (runs/full-6.rst). RVT spine buffers
  # delay them by a few ps more, well inside their hold slack.
  set spine 0
  set names [lmap inst [get_cells {rx_spine_root rx_spine_branch_* rx_lane_leaf_*}] {get_full_name $inst}]
  foreach name [lsort -dictionary $names] {
    incr spine [eco_swap [get_cells $name] R "rx_clk spine"]
  }
  puts "eco.tcl: $spine rx_clk spine buffers to RVT"
  incr changes $spine

  # Setup rounds
  for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $margin]
    set swapped [llength [eco_speed_up $ends setup]]
    puts "eco.tcl: setup round $round, [llength $ends] endpoints under $margin ps, $swapped cells to SLVT"
    incr changes $swapped
    if {!$swapped} {
      break
    }
  }

  # Slew rounds
  # A register swapped for hold keeps its flavour here, or the next hold
  # round would swap it back.
  for {set round 1} {$round <= 3} {incr round} {
    set swapped 0
    foreach name [eco_slew_pins] {
      set net [get_nets -of_objects [get_pins $name]]
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        if {[dict exists $held [get_full_name [$driver instance]]]} {
          continue
        }
        incr swapped [eco_swap [$driver instance] SL "slew at $name"]
      }
    }
    puts "eco.tcl: slew round $round, $swapped drivers to SLVT"
    incr changes $swapped
    if {!$swapped} {
      break
    }
  }

  # Hold swaps with their setup guard
  # RVT on each register of the last hold round, kept only if setup at its
  # inputs and outputs keeps the margin. A short input side is first sped up
  # with SLVT on its data cells; the output side is not, since its cells may
  # carry the hold path itself.
  set kept 0
  foreach line [eco_read_lines $hold_list] {
    lassign $line name slack
    if {$name in $refusals} {
      puts "eco.tcl: $name launches a hold miss of $slack ps, its swap failed the guard before"
      continue
    }
    set inst [get_cells $name]
    set master [eco_master $inst]
    if {![eco_swap $inst R "hold $slack"]} {
      continue
    }
    set data_pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if {![string match */CLK [get_full_name $pin]]} {
        lappend data_pins $pin
      }
    }
    set sped {}
    for {set round 1} {$round <= 3} {incr round} {
      lassign [eco_setup_sides $inst] inputs outputs
      if {![eco_under $inputs $margin] || [eco_under $outputs $margin]} {
        break
      }
      set ends [find_timing_paths -path_delay max -to $data_pins -group_path_count 20 -endpoint_path_count 20 \
                  -slack_max $margin]
      set swapped [eco_speed_up $ends "setup at $name after its hold swap"]
      if {![llength $swapped]} {
        break
      }
      lappend sped {*}$swapped
    }
    lassign [eco_setup_sides $inst] inputs outputs
    if {[eco_under $inputs $margin] || [eco_under $outputs $margin]} {
      puts "eco.tcl: guard: hold swap of $name refused, setup [eco_ps $inputs] at inputs, [eco_ps $outputs] at outputs, under $margin ps"
      eco_swap $inst [eco_flavour_of $master] "guard"
      foreach item [lreverse $sped] {
        lassign $item cell cell_master
        eco_swap $cell [eco_flavour_of $cell_master] "guard"
      }
      lappend refusals $name
      continue
    }
    puts "eco.tcl: guard, in place: hold swap of $name kept, setup [eco_ps $inputs] at inputs, [eco_ps $outputs] at outputs"
    dict set held $name $master
    incr kept
    incr changes [expr {1 + [llength $sped]}]
  }
  puts "eco.tcl: $kept launching registers to RVT"
}

eco_write_lines $hold_swaps [lmap name [dict keys $held] {list $name [dict get $held $name]}]
eco_write_lines $refused $refusals
write_db $results/5_route.odb

# The worst slack and TNS that OpenSTA keeps in place went stale in these
# swaps (-592.9 ps at an SI pin whose own slack read +525.2 ps), while path
# and pin slack read as in a fresh session; a full update clears them.
if {$changes} {
  sta::find_timing -full_update
  eco_report "slow corner, pass $pass, in place after $changes swaps" [eco_figures]
  exit
}

# Summary
# This session changed nothing, so the fast session before it timed the
# same block.
set fast [lindex [eco_read_lines $fast_figures] 0]
if {[llength $fast] != 10 || [dict get $fast pass] != $pass - 1} {
  error "eco.tcl: $fast_figures does not hold the fast figures of pass [expr {$pass - 1}]"
}
puts "eco.tcl: summary, func mode with the scan enable held low, settled in pass $pass"
puts [format "eco.tcl:   %-6s %12s %12s %12s %16s" corner "setup WNS" "setup TNS" "hold WNS" "pins over slew"]
foreach {corner values} [list SS $figures FF $fast] {
  lassign [lmap key {setup tns hold slew} {dict get $values $key}] setup tns hold slew
  puts [format "eco.tcl:   %-6s %9s ps %9s ps %9s ps %16d" $corner $setup $tns $hold $slew]
}
close [open $settled w]
