# Hold slack at the fast corner at each gate output of the routed block, from
# its own extracted parasitics, for the ECO's timing repair
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
# The flow leaves the scan enable free; sign-off's functional mode holds it low
set ::env(FLOW_SCAN_ENABLE_FREE) 0
read_sdc $::env(ECO_REPAIR_SDC)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(ECO_START)].spef

set block [ord::get_db_block]
set stream [open $::env(ECO_HOLD_SURVEY) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slack_min]
      puts $stream "[$inst getName] $slack"
      incr count
      break
    }
  }
}
close $stream
puts "eco_hold_survey: hold slack of $count gates"
