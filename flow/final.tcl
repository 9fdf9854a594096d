# Parrotlet-RBM final views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# read the routed design at both corners
suppress_message STA 1212
suppress_message STA 1140
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}
read_db $results_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file

# write the layout before extraction
# Extraction drops the router's patches, so the database and DEF are written
# first.
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells [concat $tap_master FILLER*] $results_dir/6_final.v
write_sdc $results_dir/6_final.sdc

# count what the router left
detailed_route -check_only -output_drc $results_dir/6_final_drc.rpt
set router_markers 0
set stream [open $results_dir/6_final_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr router_markers
  }
}
close $stream
# count the gcell edges that the last global route left over capacity
# The router writes its congestion report only where some edge is over.
set overflow_edges 0
if {[file exists $results_dir/5_2_congestion.rpt]} {
  set stream [open $results_dir/5_2_congestion.rpt]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr overflow_edges
    }
  }
  close $stream
}
set antenna_faults [check_antennas -report_file $results_dir/6_final_antenna.rpt]
set wiring_faults [check_wiring]

# extract and time
# Shorts that the router left would stop the extraction, so it keeps going
# past them; the router markers above count them.
# The extraction reaches the timer only through its SPEF, which each corner
# reads, since ASAP7 has one set of extraction rules.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $results_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/6_final.spef
}
set summary [open $results_dir/6_final.rpt w]
foreach corner {ss ff} {
  puts $summary [format "%s_setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%s_setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%s_hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "%s_hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
puts $summary "router_markers $router_markers"
puts $summary "global_route_overflow_edges $overflow_edges"
puts $summary "antenna_faults $antenna_faults"
puts $summary "wiring_faults $wiring_faults"
close $summary
report_checks -path_delay max -group_path_count 10 -digits 1 > $results_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results_dir/6_final_hold.rpt
report_clock_skew -digits 1
puts "final: wrote $results_dir/6_final.odb, 6_final.def, 6_final.v, 6_final.spef and 6_final.rpt"
