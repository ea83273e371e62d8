# Functional ECO on the routed block: detailed route of the rerouted nets,
# antenna repair, and fill
#
# Release 1.0's detailed route ran before its fill was placed, so the fill
# comes out for this route too and goes back afterwards under its own names
# and in its own places. Only fill that a new cell or diode now covers stays
# out, and the gaps of the swept gates get new fill.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/eco_1_grt.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)

proc is_fill {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

set fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "eco_route: [llength $fill] fill cells out for the detailed route"

# Pins that an earlier attempt of this stage found without an access point
# (DRT-1231), on nets that the patch left alone: their nets lose their wires
# and are routed again from their guides
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set stream [open $::env(ECO_ACCESS_PINS)]
  foreach pin [split [string trim [read $stream]] \n] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_route: no pin $pin"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco_route: pin $pin had no access point; net [$net getName] routed again"
  }
  close $stream
}

# The clock nets that keep their wires lose their non-default rule for the
# route. Read back from the database, their pins' access shapes are checked at
# the rule's double spacing, and release 1.0's clean clock tree read as 2,722
# spacing violations, nearly all to the supply rails. The router then writes
# each wire back without the rule, at the same widths, so a copy of each wire
# is kept and goes back wherever the net's path comes out unchanged.
proc wire_path {wire} {
  set path {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [$wire getOpcode $index]
    if {($opcode & 0x1f) != 3} {
      lappend path [expr {$opcode & ~0x40}] [$wire getData $index]
    }
  }
  return $path
}

set held_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$rule ne "NULL" && $wire ne "NULL"} {
    set kept [odb::dbWire_create $block 0]
    $kept append $wire
    lappend held_rules [list $net $rule $kept [wire_path $wire]]
    $net setNonDefaultRule NULL
  }
}
puts "eco_route: [llength $held_rules] routed clock nets without their rule for the route"

set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $results/eco_maze.log \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break an antenna rule again
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/eco_antennas_$round.log]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $reports/eco_antennas.log]} {
  error "eco_route: antenna violations remain"
}

set restored 0
foreach held $held_rules {
  lassign $held net rule kept path
  $net setNonDefaultRule $rule
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_path $wire] eq $path} {
    odb::dbWire_destroy $wire
    $kept attach $net
    incr restored
  } else {
    odb::dbWire_destroy $kept
    puts "eco_route: clock net [$net getName] was rerouted"
  }
}
puts "eco_route: $restored of [llength $held_rules] clock nets keep release 1.0's wires"

# Fill back: each cell under its name and in its place, unless another cell
# now stands there
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set left_out {}
foreach cell $fill {
  lassign $cell name master x y orient status
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
    lappend left_out $name
  }
}
puts "eco_route: $restored fill cells back in their places, [llength $left_out] left out under new cells"
foreach name $left_out {
  puts "  fill left out: $name"
}

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco_route: the block has unrouted nets"
}
write_db $results/5_route.odb
