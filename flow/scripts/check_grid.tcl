# Supply checks: every supply pin on a net of its kind, and each grid in one piece

set block [ord::get_db_block]

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  puts [join [lrange $loose 0 19] "\n"]
  error "check_grid.tcl: [llength $loose] supply pins are not on a supply net"
}

foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || [llength [[$block findNet $net] getBTerms]] == 0} {
    error "check_grid.tcl: $net has no block pin"
  }
  check_power_grid -net $net
}
puts "check_grid.tcl: every supply pin connected, VDD and VSS grids whole"
