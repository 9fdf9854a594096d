# Parrotlet-RBM flow settings

# Read a setting from the environment, or take its default
proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs and outputs
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set netlist_file [flow_setting RBM_NETLIST $project_dir/build/rbm/synth/rbm.v]
set sdc_file [flow_setting RBM_SDC $project_dir/constraints/rbm.sdc]
set results_dir [flow_setting RBM_FLOW_DIR $project_dir/build/rbm/flow]
set thread_count [flow_setting RBM_THREADS 4]
set design_top rbm

# hooks into the layout tool's own commands
source $project_dir/tools/layout_hooks.tcl

# kit views, slow corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set slow_libs {}
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set fast_libs {}
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib*]
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set rc_file $platform_dir/setRC.tcl
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# floorplan
# The outline is fixed at 74,600 um2, 345.4 x 215.7 um, for 66% utilization at
# 1.6:1: the first full pass routed 19,305 um2 of cells and taps beside
# 29,933 um2 of macros. RBM_CORE_AREA=0 sizes the core from the netlist
# instead, with every flop at its scan twin's area and 15% added for repair
# and clock buffers.
set core_aspect 1.6
set core_utilization 0.66
set placement_growth 1.15
set core_area [flow_setting RBM_CORE_AREA 74600]
set core_margin 1.08
set channel_width 9.072
set table_channel_width 6.048
# The west band takes 72% of the width beside the north row, since the front
# and its tables need more room than the drain, which also has the space
# east of the shorter south row.
set west_share 0.72
set macro_halo 1.08
set link_gap 2.16
set tap_distance 25.0

# pins
set pin_layer_west_east M4
set pin_layer_south M5
set clock_pin_layer M7
set pin_pitch_tracks 4
set clock_ports {clk pclk}
set reset_ports {rst_n presetn}
set ingress_ports {seg_*}
set status_ports {sts_*}
set dma_ports {dma_*}
set south_ports {apb_* scan_* test_mode}
set south_centre_reach 25.0

# power grid
# The straps are on M9. An M8 strap would run parallel to the rails and to the
# macros' M4 supply pins and block the other net's via stacks beneath it, so
# M8 is left empty. An M9 strap is a group of narrow lines, each centred
# between two reserved M7 tracks so that its via stacks stay off them.
set rail_width 0.018
set m9_line_width 0.144
set m9_lines_per_strap 4
set channel_lines 2
set m9_strap_pitch 20.0
# The kit's deck wants 45 nm between V6 cuts and 57 nm between V8 cuts, more
# than the generated via arrays give, and one cut pitch serves the whole stack.
set stack_cut_pitch 0.100
set macro_lines_per_net 2
set supply_pin_layer M9

# manufacturability rules
set reserved_m7_period 4
set padding_sites 1
set padding_min_pins 5
set clock_trunk_layers {M6 M7}

# routing layers
set signal_layers {M1 M7}
set route_layers {M2 M7}
set supply_layers {M8 M9}
set rail_layers {M1 M2}

# scan
# Every flop is a scan flop but those of the reset synchronizers.
set scan_chains 16
set chain_balance 2
set unscanned_flop_pattern {*reset*}

# global routing
# The payload buses crowd M2 and M3 in the spine, so those layers keep more
# room for the detailed router than the upper ones. Placement's congestion
# estimate uses the same figures as the routing stage.
set layer_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# placement
# A pair's 256 write register bits take 93 um2, 61% of their region at the
# channel's mouth.
set place_density 0.60
set mouth_region_width 17.0
set mouth_region_depth 10.0
set place_seed 1
