# SRAM placement from the plan, each macro found by its master and its wrapper's name
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set roles {
  u_bank0 fakeram7_64x256 u_bank1 fakeram7_64x256 u_bank2 fakeram7_64x256 u_bank3 fakeram7_64x256
  u_rowbuf0 fakeram7_256x256 u_rowbuf1 fakeram7_256x256 u_rowbuf2 fakeram7_256x256
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  error "macros.tcl: [llength $macros] macros in the netlist, the plan has 7"
}

set placed {}
foreach {role master} $roles {
  set matches {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$role\[./\]" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macros.tcl: [llength $matches] instances of $master named $role"
  }
  set inst [lindex $matches 0]
  lassign $plan(macro,$role) x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  lappend placed $inst
}

# Each macro must lie inside the core, on the site grid and apart from the others
lassign $plan(core) core_x0 core_y0 core_x1 core_y1
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set core_origin_x [expr {round($core_x0 * $dbu)}]
set core_origin_y [expr {round($core_y0 * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < $core_x0 * $dbu || [$box yMin] < $core_y0 * $dbu ||
      [$box xMax] > $core_x1 * $dbu || [$box yMax] > $core_y1 * $dbu} {
    error "macros.tcl: $name lies outside the core"
  }
  if {([$box xMin] - $core_origin_x) % $site_width || ([$box yMin] - $core_origin_y) % $row_height} {
    error "macros.tcl: $name is off the site grid at [$box xMin] [$box yMin]"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      error "macros.tcl: $name overlaps [$other getName]"
    }
  }
  puts "macros.tcl: $name at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]"
}
