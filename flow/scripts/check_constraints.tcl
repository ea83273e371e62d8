# Constraint checks: every endpoint and port timed, every exception on a real path

proc bounded {args} {
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
    if {![$path is_unconstrained]} {
      return 1
    }
  }
  return 0
}

# check_setup lists the endpoints and inputs that only a set_max_delay times,
# so each finding counts only if no bounded path reaches it.
set problems {}
set kinds {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} clock {0 0 0 1 0 0 0}
  endpoint {0 0 0 0 1 0 0} loop {0 0 0 0 0 1 0} generated_clock {0 0 0 0 0 0 1}}
set clock_sources {core_clk rx_clk apb_clk}
foreach {kind flags} $kinds {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      switch $kind {
        endpoint {
          set pin [concat [get_pins -quiet $name] [get_ports -quiet $name]]
          if {[bounded -to $pin]} continue
        }
        input_delay {
          set port [get_ports $name]
          if {$name in $clock_sources || [bounded -from $port]} continue
          # A scan input drives nothing until the chains are stitched
          set net [[[ord::get_db_block] findBTerm $name] getNet]
          if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        }
      }
      lappend problems "$kind $name"
    }
  }
}
if {[llength $problems]} {
  puts [join $problems "\n"]
  error "check_constraints.tcl: [llength $problems] unconstrained items"
}

# Each crossing and each reset bound must cover paths
foreach {launch capture} {rx_clk core_clk core_clk rx_clk apb_clk core_clk core_clk apb_clk} {
  if {![bounded -from [all_registers -clock $launch] -to [all_registers -clock $capture]]} {
    error "check_constraints.tcl: no path from $launch to $capture for its set_max_delay"
  }
}
foreach reset {rx_rst_n core_rst_n apb_rst_n} {
  if {![bounded -from [get_ports $reset]]} {
    error "check_constraints.tcl: $reset reaches no synchronizer under its set_max_delay"
  }
}
puts "check_constraints.tcl: every endpoint constrained, every exception on a path"
