# Placement checks (legal cells, supplies, constraints) and a static drop estimate

set block [ord::get_db_block]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "check_placed.tcl: $unplaced instances are not placed"
}

if {[catch {check_placement -verbose} message]} {
  error "check_placed.tcl: check_placement fails: $message"
}

# Buffers from placement join the supplies that the grid script declared
global_connect
source $::env(FLOW_DIR)/scripts/check_grid.tcl
source $::env(FLOW_DIR)/scripts/check_constraints.tcl

# Static drop with the placed cells' estimated power and the SRAMs' figures.
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set macro_power {fakeram7_256x256 0.006 fakeram7_64x256 0.003}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}
