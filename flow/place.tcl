# Parrotlet-RBM placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
set_thread_count $thread_count

# read the scan netlist on its floorplan
suppress_message STA 1212
read_db $results_dir/2_scan.odb
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
restrict_clock_trunks
apply_cell_padding

# buffer the ports that meet logic
# A port into or out of registers alone needs no buffer. Any other gets one
# at its pin, so that the load and slew that the chip sees are the buffer's.
set port_buffer BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$bterm getIoType] eq "INPUT" && [$iterm isOutputSignal]} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
      continue
    }
    if {![$master isSequential] && ![$master isBlock] && ![string match BUF* [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  lappend buffered $name
}
puts "place: [llength $buffered] ports buffered at their pins: [lrange $buffered 0 7] ..."

# first global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
write_db $results_dir/3_1_global.odb

# stitch the scan chains by location
# The stitch script runs in a procedure's own scope, so that it shares no
# variable with the constraints.
proc stitch_scan_chains {} {
  source $::flow_dir/scan_stitch.tcl
}
stitch_scan_chains
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
write_db $results_dir/3_2_scan.odb

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement
write_db $results_dir/3_3_repair.odb

# repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def

# worst setup slack at the slow corner, functional constraints
estimate_parasitics -placement
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]

# measure utilization as the floorplan counts it
# Fill and decap cells and padding are left out; taps count as cells.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]

# estimate congestion with the global router
# The routes are dropped with the session: the saved database has none.
set congestion_file $results_dir/3_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_file
set congested_edges 0
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr congested_edges
    }
  }
  close $stream
}

# write the summary
set summary [open $results_dir/3_place.rpt w]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_um2]
puts $summary [format "utilization_pct %.2f" $utilization]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary "congested_gcell_edges $congested_edges"
close $summary
puts [format "place: utilization %.2f%%, setup WNS %.1f ps, TNS %.1f ps, %d congested gcell edges" \
  $utilization $setup_wns $setup_tns $congested_edges]
puts "place: wrote $results_dir/3_place.odb, 3_place.def and 3_place.rpt"
