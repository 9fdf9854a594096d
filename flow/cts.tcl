# Parrotlet-RBM clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
set_thread_count $thread_count

# clock tree
# The macros are clocked about 100 ps ahead of the registers at SS, which is
# about 50 ps at FF, where their 50 ps input hold binds.
set clock_estimate_layer M5
# The tree is built of SLVT buffers: with the tables in the north-west corner
# the latest register sat 461 ps from the clock pin at SS in LVT, over the
# 450 ps insertion budget.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 25
set macro_clock_advance 105

# timing repair
set setup_margin 5
set hold_margin 5

# read the placed design at both corners
suppress_message STA 1212
suppress_message STA 1140
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}
read_db $results_dir/3_place.odb
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
restrict_clock_trunks
apply_cell_padding

# clock the macros early
# A negative latency on each macro clock pin is built into the tree as skew,
# so that the macros' inputs meet their hold time without delay cells and their
# read paths get the same time back.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
puts "cts: [llength $macro_clock_pins] macro clock pins clocked $macro_clock_advance ps early"
set_clock_latency -$macro_clock_advance $macro_clock_pins

# build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -latency_as_skew
write_db $results_dir/4_1_tree.odb

# order the chains by clock leaf
# The stitch script runs in a procedure's own scope, so that it shares no
# variable with the constraints.
proc restitch_scan_chains {} {
  source $::flow_dir/scan_restitch.tcl
}
restitch_scan_chains

# time with the built tree
# The port budgets count from the mean register arrival, so the constraints
# are read again now that the tree gives that arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_latency -digits 1

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def

# report the result
estimate_parasitics -placement
set summary [open $results_dir/4_cts.rpt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $summary
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $results_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results_dir/4_cts_hold.rpt
puts "cts: wrote $results_dir/4_cts.odb, 4_cts.def and 4_cts.rpt"
