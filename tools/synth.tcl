# Parrotlet-RBM synthesis
#
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# read the SS views, LVT first for the units
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# read the SRAM views last, since they are in ns
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty $platform/$macro.lib
}

# read the layout views for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}

# bar flops without a scan twin, scan flops and the cells that layout bars
# The scan swap after the floorplan needs every flop to be a DFFHQN or DFFLQN.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# keep registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# read the design, at the bank count of the RTL unless a trial sets one
set parameters {}
if {[info exists ::env(RBM_NUM_BANKS)] && $::env(RBM_NUM_BANKS) ne ""} {
  lappend parameters -parameter NUM_BANKS=$::env(RBM_NUM_BANKS)
}
read_rtl -top rbm {*}$parameters {*}$sources
link_design rbm

# keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# build
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/rbm.v

# report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_check_types > $out_dir/checks.txt

# count flops, clock gates and the Vt mix
set cells [get_cells -hierarchical *]
set total [llength $cells]
set flops 0
set gates 0
set slvt 0
set area 0.0
foreach cell $cells {
  set ref [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  if {[string match {*DFF*} $ref] || [string match {SDF*} $ref]} { incr flops }
  if {[string match {ICG*} $ref]} { incr gates }
  if {[string match {*_ASAP7_75t_SL} $ref]} { incr slvt }
}
set slvt_pct [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [open $out_dir/summary.txt w]
puts $summary "cells $total"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_pct %.1f" $slvt_pct]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
close $summary
puts "synthesis: $total cells, $flops flops, $gates clock gates, [format %.1f $slvt_pct]% SLVT"

# stop on a Vt mix over the limit
set slvt_limit 35.0
if {[info exists ::env(RBM_SLVT_LIMIT)]} { set slvt_limit $::env(RBM_SLVT_LIMIT) }
if {$slvt_pct > $slvt_limit} {
  puts stderr "synthesis: SLVT share [format %.1f $slvt_pct]% is over $slvt_limit%"
  exit 1
}
