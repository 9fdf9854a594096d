# Parrotlet-RBM constraints

# Take the mode from sign-off. Synthesis and the layout flow name none and get
# func timing with scan_en left free, so that the shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set rbm_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set rbm_mode $::env(SIGNOFF_MODE)
} else {
  set rbm_mode layout
}
if {$rbm_mode ni {func shift layout}} {
  error "rbm.sdc: unknown mode $rbm_mode"
}

# create the clocks
if {$rbm_mode eq "shift"} {
  set core_period 5000.0
  set apb_period 5000.0
} else {
  set core_period 689.6
  set apb_period 10000.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# hold the test controls
if {$rbm_mode eq "func"} {
  # scan_en is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is low, so the reset synchronizers are in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$rbm_mode eq "shift"} {
  # scan_en is high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
  # test_mode is high, so the resets bypass their synchronizers
  set_case_analysis 1 [get_ports test_mode]
  # the tester holds the core reset inactive while the chains shift
  set_case_analysis 1 [get_ports rst_n]
  # the tester holds the APB reset inactive while the chains shift
  set_case_analysis 1 [get_ports presetn]
} else {
  # test_mode is low in the layout flow, which times func
  set_case_analysis 0 [get_ports test_mode]
}

# set drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# derate the SRAMs more, since their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# group the ports
set ingress_in [get_ports {seg_tvalid seg_tdata[*] seg_tlast seg_tuser[*] sts_ready}]
set ingress_out [get_ports {seg_tready sts_valid sts_data[*]}]
set dma_in [get_ports dma_tready]
set dma_out [get_ports {dma_tvalid dma_tdata[*] dma_tkeep[*] dma_tlast dma_tuser[*]}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set apb_scan_in [get_ports {scan_in[15]}]
set apb_scan_out [get_ports {scan_out[15]}]

if {$rbm_mode eq "shift"} {
  # time every port at 2 ns against its own clock
  set_input_delay {*}$core_edge -max 2000.0 [concat $ingress_in $dma_in $core_scan_in]
  set_input_delay {*}$core_edge -min 0.0 [concat $ingress_in $dma_in $core_scan_in]
  set_output_delay {*}$core_edge -max 2000.0 [concat $ingress_out $dma_out $core_scan_out]
  set_output_delay {*}$core_edge -min 0.0 [concat $ingress_out $dma_out $core_scan_out]
  set_input_delay {*}$apb_edge -max 2000.0 [concat $apb_in $apb_scan_in]
  set_input_delay {*}$apb_edge -min 0.0 [concat $apb_in $apb_scan_in]
  set_output_delay {*}$apb_edge -max 2000.0 [concat $apb_out $apb_scan_out]
  set_output_delay {*}$apb_edge -min 0.0 [concat $apb_out $apb_scan_out]
} else {
  # connection engine side
  set_input_delay {*}$core_edge -max 275.0 $ingress_in
  set_input_delay {*}$core_edge -min 0.0 $ingress_in
  set_output_delay {*}$core_edge -max 275.0 $ingress_out
  set_output_delay {*}$core_edge -min 0.0 $ingress_out

  # host DMA, across the die
  set_input_delay {*}$core_edge -max 345.0 $dma_in
  set_input_delay {*}$core_edge -min 0.0 $dma_in
  set_output_delay {*}$core_edge -max 345.0 $dma_out
  set_output_delay {*}$core_edge -min 0.0 $dma_out

  # APB
  set_input_delay {*}$apb_edge -max 4000.0 $apb_in
  set_input_delay {*}$apb_edge -min 0.0 $apb_in
  set_output_delay {*}$apb_edge -max 4000.0 $apb_out
  set_output_delay {*}$apb_edge -min 0.0 $apb_out

  # The scan ports carry no data in func. They take the budget of the west
  # ports, so that every port stays timed and the chain ends get hold repair.
  set_input_delay {*}$core_edge -max 275.0 $core_scan_in
  set_input_delay {*}$core_edge -min 0.0 $core_scan_in
  set_output_delay {*}$core_edge -max 275.0 $core_scan_out
  set_output_delay {*}$core_edge -min 0.0 $core_scan_out
  set_input_delay {*}$apb_edge -max 275.0 $apb_scan_in
  set_input_delay {*}$apb_edge -min 0.0 $apb_scan_in
  set_output_delay {*}$apb_edge -max 275.0 $apb_scan_out
  set_output_delay {*}$apb_edge -min 0.0 $apb_scan_out

  # rst_n has no clock and feeds only the first stage of its synchronizer
  set_max_delay 689.6 -ignore_clock_latency -from [get_ports rst_n]
  # a synchronizer first stage needs no hold check on its asynchronous input
  set_false_path -hold -from [get_ports rst_n]

  # presetn has no clock and feeds only the first stage of its synchronizer
  set_max_delay 10000.0 -ignore_clock_latency -from [get_ports presetn]
  # a synchronizer first stage needs no hold check on its asynchronous input
  set_false_path -hold -from [get_ports presetn]
}

# clk and pclk are asynchronous in every mode. Each crossing is bounded to one
# core period, so that a held word settles before the synchronized flag that
# qualifies it is seen.
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# bound the crossings from pclk to clk alike
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
