# Parrotlet-RBM post-route repair

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
set_thread_count $thread_count

# repair targets
# The hold margin covers the few picoseconds by which hold at FF reads worse
# in a one-corner session than in this two-corner one.
set setup_margin 5
set hold_margin 3
set repair_rounds 2
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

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
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
pin_clock_trunks
apply_cell_padding

# Report setup, hold and limits on the extracted wires
proc report_routed {stage} {
  set line [format "%s: setup ss %.1f ps, ff %.1f ps, hold ss %.1f ps, ff %.1f ps" $stage \
    [worst_slack -max -corner ss] [worst_slack -max -corner ff] \
    [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
  puts "eco: $line"
  return $line
}

# time the routed wires
hook_time_routed_wires $rcx_rules
set before [report_routed before]
report_check_types -max_slew -max_capacitance -violators > $results_dir/6_eco_limits_before.rpt

# repair with the fillers out of the rows
# Each round repairs limits, setup and hold on the extracted wires, routes
# again only what changed, and extracts again.
remove_fillers
for {set round 1} {$round <= $repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results_dir/6_eco_drc.rpt -verbose 1
  hook_time_routed_wires $rcx_rules
  report_routed "round $round"
}
set after [report_routed after]
report_check_types -max_slew -max_capacitance -violators > $results_dir/6_eco_limits_after.rpt

# fill the rows and tie the new cells to the supplies
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $results_dir/6_eco.odb

set summary [open $results_dir/6_eco.rpt w]
puts $summary $before
puts $summary $after
close $summary
puts "eco: wrote $results_dir/6_eco.odb and 6_eco.rpt"
