# Parrotlet-RBM routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
set_thread_count $thread_count

# routing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set setup_margin 5
set hold_margin 0

# read the design with its tree at both corners
suppress_message STA 1212
suppress_message STA 1140
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
restrict_clock_trunks
pin_clock_trunks
apply_cell_padding

# route the clock nets above the leaf buffers at the plain width and spacing
# The tree builder gives its upper nets double spacing. Where such a wire
# crosses a column of M9 lines, the rail via stacks leave it about one legal
# M6 track in each row against two for a plain wire, and the router took it
# down to M5 to M3 to pass (route-17, clknet_1_0_0_clk at x 192.5 um).
set plain_trunks 0
foreach net [clock_trunk_nets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr plain_trunks
  }
}
puts "route: $plain_trunks clock nets above the leaf buffers set to the plain width and spacing"

# route on the gcell grid
file delete -force $results_dir/5_1_congestion.rpt $results_dir/5_2_congestion.rpt
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $results_dir/5_1_congestion.rpt
write_db $results_dir/5_1_grt.odb

# repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_report_file $results_dir/5_2_congestion.rpt
write_db $results_dir/5_2_grt.odb

# route in detail
detailed_route -output_drc $results_dir/5_route_drc.rpt -verbose 1
write_db $results_dir/5_3_droute.odb

# fill the rows and tie every late cell to the supplies
# Scan port buffers, clock and repair buffers and fillers came after the
# floorplan's global connection.
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $results_dir/5_route.odb
puts "route: wrote $results_dir/5_route.odb"
