# Shared start of the clock reports: settings from the environment, the
# corner's libraries, the database, the SDC and the parasitics

proc fail {message} {
  puts "FAIL $::report_name $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set odb [setting REPORT_ODB]
set out [setting REPORT_OUT]
set sdc [setting REPORT_SDC "[file rootname $odb].sdc"]
set spef [setting REPORT_SPEF none]
set corner [setting REPORT_CORNER slow]
foreach file [list $odb $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {$spef ne "none" && ![file readable $spef]} {
  fail "cannot read $spef"
}
if {$corner ni {slow typical fast}} {
  fail "unknown corner $corner"
}
file mkdir $out

# Libraries of the corner, the same files as the platform's lists for LVT, RVT and SLVT
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set tag [dict get {slow SS typical TT fast FF} $corner]
if {[catch {
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  # The SRAMs have only a typical view, which serves every corner.
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
  read_db $odb
  read_sdc $sdc
} message]} {
  fail "cannot load the design: $message"
}
# Before the tree the clocks stay ideal
if {[setting REPORT_CLOCKS propagated] eq "propagated"} {
  set_propagated_clock [all_clocks]
}

if {$spef eq "none"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  set parasitics "read from [file tail $spef]"
}
