# Scan flops: every flop becomes its scan twin with SE on scan_en
#
# odb cannot swap masters whose pins differ, so each flop is recreated under
# its own name. SI is tied to the flop's own QN until the chains are stitched,
# which keeps the pin driven without adding a net.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_flops.tcl: the port scan_en has no net"
}

set twins {DFFHQN SDFH DFFLQN SDFL}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN)(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind size flavour]} {
    continue
  }
  set twin [$db findMaster "[dict get $twins $kind]$size$flavour"]
  if {$twin eq "NULL"} {
    error "scan_flops.tcl: no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Every register must now scan, and every clock gate must open for shift.
# Yosys infers no gates, so each one is the u_icg of a cce_clock_gate.
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isSequential] || [$master getType] eq "BLOCK"} {
    continue
  }
  set cell [$master getName]
  if {[string match ICG* $cell]} {
    if {![string match *u_icg $name]} {
      error "scan_flops.tcl: clock gate $name is not a cce_clock_gate"
    }
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "scan_flops.tcl: clock gate $name has SE off scan_en"
    }
    incr gates
  } elseif {![string match SDF* $cell]} {
    error "scan_flops.tcl: $name ($cell) has no scan twin"
  }
}
puts "scan_flops.tcl: $swapped flops made scan flops, $gates clock gates with SE on scan_en"

# The timer dropped every constraint that named a recreated flop, so the stage's
# outputs are written here, with the synthesis SDC in place of the timer's copy.
# The flops kept their names, so that SDC still matches them.
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
file copy -force $::env(RESULTS_DIR)/1_synth.sdc $::env(RESULTS_DIR)/2_1_floorplan.sdc
set ::env(WRITE_ODB_AND_SDC_EACH_STAGE) 0
