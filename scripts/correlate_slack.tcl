# Parrotlet-RBM: time the routed layout at SS alone with one SPEF and one
# set of constraints, and print the worst setup slack and the worst
# endpoints of the core clock, so that the flow's final figures can be set
# against the sign-off's (run record Flow and sign-off timing).
#
# Environment: CORR_DB (database), CORR_SPEF, CORR_SDC, and CORR_AS_SIGNOFF=1
# to read CORR_SDC through CORR_SDC_PROCS with the sign-off's corner and
# mode variables, as the sign-off reads the project's SDC.

foreach name {CORR_DB CORR_SPEF CORR_SDC FLOW_HOME} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "correlate: FAIL $name is not set or names no file"
    exit 1
  }
}
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
  lappend libs $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64} {
  lappend libs $nldm/$master.lib
}
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $::env(CORR_DB)
set spef $::env(CORR_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
if {[info exists ::env(CORR_AS_SIGNOFF)] && $::env(CORR_AS_SIGNOFF) eq "1"} {
  foreach {name value} {SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE func} {
    set ::$name $value
    set ::env($name) $value
  }
  source $::env(CORR_SDC_PROCS)
  source $::env(CORR_SDC)
} else {
  read_sdc $::env(CORR_SDC)
}
set worst [worst_slack -max]
if {![string is double -strict $worst] || $worst > 1e6} {
  puts "correlate: FAIL no constrained setup path"
  exit 1
}
puts [format "correlate: worst setup slack %.2f ps" $worst]
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 2
