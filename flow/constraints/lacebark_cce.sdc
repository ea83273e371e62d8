# lacebark_cce constraints, modes func and shift (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "lacebark_cce.sdc: unknown mode $mode"
}

# A query that finds nothing stops the read, so no constraint is lost silently.
proc required {command args} {
  if {[string match get_* $command]} {
    set objects [$command -quiet {*}$args]
  } else {
    set objects [$command {*}$args]
  }
  if {![llength $objects]} {
    error "lacebark_cce.sdc: $command $args matches nothing"
  }
  return $objects
}

# Clocks
if {$mode eq "func"} {
  set period(core_clk) 1000
  set period(rx_clk) 999.9
  set period(apb_clk) 10000
} else {
  set period(core_clk) 10000
  set period(rx_clk) 10000
  set period(apb_clk) 10000
}

create_clock -name core_clk -period $period(core_clk) [required get_ports core_clk]
create_clock -name rx_clk -period $period(rx_clk) [required get_ports rx_clk]
create_clock -name apb_clk -period $period(apb_clk) [required get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
set resets [required get_ports {rx_rst_n core_rst_n apb_rst_n}]
set scan_enable [required get_ports scan_en]
if {$mode eq "func"} {
  # Functional mode runs with the scan enable low. The flow leaves it free
  # (FLOW_SCAN_ENABLE_FREE), so that repair also sees the shift paths through
  # each scan flop's SI and fixes their hold.
  if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)] || !$::env(FLOW_SCAN_ENABLE_FREE)} {
    set_case_analysis 0 $scan_enable
    set case_scan_enable 1
  }
} else {
  # Shift holds every reset inactive, because the chains pass through the synchronizers too.
  set_case_analysis 1 $resets
  # The chains shift only while the scan enable is high.
  set_case_analysis 1 $scan_enable
}

# Drivers and loads
# The hand-off timing models are written without the driving cell, which
# would otherwise be counted into every arc of the model.
if {![info exists ::env(FLOW_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set srams [required get_lib_cells */fakeram7_*]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Port budgets count from the mean clock arrival at the registers once the
# tree is built; before it they count from the ideal edge.
source /opt/signoff/sdc.tcl
foreach clock {core_clk rx_clk apb_clk} {
  set arrival($clock) [at_mean_arrival $clock]
}
set shift_budget [expr {0.3 * 10000}]

# West: sensor lanes on rx_clk
set lanes [required get_ports rx_data*]
if {$mode eq "func"} {
  set_input_delay -clock rx_clk -max 650 $lanes
  set_input_delay -clock rx_clk -min 150 $lanes
} else {
  set_input_delay {*}$arrival(rx_clk) -max $shift_budget $lanes
  set_input_delay {*}$arrival(rx_clk) -min 0 $lanes
}

# East: corrected pixels on core_clk
set pixels_out [required get_ports {out_data* out_valid out_row_start out_row_end out_frame_start out_frame_end out_row[*]}]
set pixels_ready [required get_ports out_ready]
if {$mode eq "func"} {
  set_output_delay {*}$arrival(core_clk) -max 450 $pixels_out
  set_input_delay {*}$arrival(core_clk) -max 500 $pixels_ready
} else {
  set_output_delay {*}$arrival(core_clk) -max $shift_budget $pixels_out
  set_input_delay {*}$arrival(core_clk) -max $shift_budget $pixels_ready
}
set_output_delay {*}$arrival(core_clk) -min 0 $pixels_out
set_input_delay {*}$arrival(core_clk) -min 0 $pixels_ready

# North: APB on apb_clk
set apb_inputs [required get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [required get_ports {apb_prdata* apb_pready apb_pslverr}]
if {$mode eq "func"} {
  set apb_budget 4000
} else {
  set apb_budget $shift_budget
}
set_input_delay {*}$arrival(apb_clk) -max $apb_budget $apb_inputs
set_input_delay {*}$arrival(apb_clk) -min 0 $apb_inputs
set_output_delay {*}$arrival(apb_clk) -max $apb_budget $apb_outputs
set_output_delay {*}$arrival(apb_clk) -min 0 $apb_outputs

# South: scan ports
# Each chain holds the flops of one clock, so its ports are timed against that
# clock: chains 0 to 3 on rx_clk, 4 to 14 on core_clk, 15 on apb_clk. The enable
# goes with core_clk, which clocks the clock gates and most of the chains.
foreach {clock first last} {rx_clk 0 3 core_clk 4 14 apb_clk 15 15} {
  set budget [expr {0.3 * $period($clock)}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set scan_in [required get_ports "scan_in\[$chain\]"]
    set scan_out [required get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$arrival($clock) -max $budget $scan_in
    set_input_delay {*}$arrival($clock) -min 0 $scan_in
    set_output_delay {*}$arrival($clock) -max $budget $scan_out
    set_output_delay {*}$arrival($clock) -min 0 $scan_out
  }
}
set_input_delay {*}$arrival(core_clk) -max [expr {0.3 * $period(core_clk)}] $scan_enable
set_input_delay {*}$arrival(core_clk) -min 0 $scan_enable

# Resets
if {$mode eq "func"} {
  set first_stages [required get_pins {u_sync_*rst.meta*/D}]
  # The reset pins are asynchronous and reach only their synchronizers, so
  # instead of a port budget each is bounded from the pin to the first stage.
  set_max_delay 1000 -ignore_clock_latency -from $resets -to $first_stages
  # An asynchronous reset has no hold relation to the capturing clock.
  set_false_path -hold -from $resets -to $first_stages
}

# Crossings
set rx_registers [required all_registers -clock rx_clk]
set core_registers [required all_registers -clock core_clk]
set apb_registers [required all_registers -clock apb_clk]

# FIFO Gray write pointer and entries, rx_clk to core_clk. The clocks are
# asynchronous, so only the wire to the synchronizer or reader is bounded.
set_max_delay 1000 -ignore_clock_latency -from $rx_registers -to $core_registers
# Asynchronous crossing, no hold relation between the clocks.
set_false_path -hold -from $rx_registers -to $core_registers

# FIFO Gray read pointer, core_clk to rx_clk, bounded like the write side.
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $rx_registers
# Asynchronous crossing, no hold relation between the clocks.
set_false_path -hold -from $core_registers -to $rx_registers

# APB request, address and write data, held stable while they cross to core_clk.
set_max_delay 1000 -ignore_clock_latency -from $apb_registers -to $core_registers
# Asynchronous crossing, no hold relation between the clocks.
set_false_path -hold -from $apb_registers -to $core_registers

# Acknowledge and read data back to apb_clk, held stable while they cross.
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $apb_registers
# Asynchronous crossing, no hold relation between the clocks.
set_false_path -hold -from $core_registers -to $apb_registers

if {$mode eq "func" && ![info exists case_scan_enable]} {
  # The flow leaves the scan enable free, timed on core_clk. Its paths into
  # the SE pins of the rx_clk and apb_clk chains would then be timed as
  # crossings at 1 GHz. The enable is static in func, held at 0 by sign-off,
  # and these paths are timed at 10 ns in the shift mode.
  set_false_path -from $scan_enable -to [concat $rx_registers $apb_registers]
}
