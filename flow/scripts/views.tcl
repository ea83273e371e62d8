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
  write_abstract_lef -bloat_occupied_layers $out/lacebark_cce.lef
}
