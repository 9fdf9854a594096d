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

# keep the port buffers through repair
# Timing repair otherwise removes a port buffer whose load it can drive from
# the port, and the port then meets logic with no buffer. Their nets stay
# free, so repair may still buffer beyond them.
set_dont_touch [get_cells port_buffer*]

# hold each pair's payload registers to the pair's channel
# A bank's read register bit takes one payload macro pin and its write
# register bit feeds one, so both belong beside the channel that the pin
# faces. Left free, the placer pulled the read registers of every bank
# towards the drain, and it set the write registers of two banks at the same
# height as their pins, so that the write bus bit ran between them across the
# payload macros on M6. During global placement the read register bits of a
# pair's two lanes are held to the channel between its macros, and the write
# register bits to the spine at the channel's mouth, so that the write bus
# stays in the spine and each register's own net runs up the channel. The
# regions go before repair, so that buffers and the tree may use that room.
# Find the payload macro on a register's data net, or one cell beyond its output
proc payload_macro_of {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return [$other getInst]
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set next [$other getInst]
      if {$next eq $inst || ![$other isInputSignal]} {
        continue
      }
      foreach output [$next getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$output getNet] getITerms] {
          if {[[[$sink getInst] getMaster] isBlock]} {
            return [$sink getInst]
          }
        }
      }
    }
  }
  return NULL
}

proc payload_channel_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set halo [expr {round($::macro_halo * $dbu)}]
  set mouth_width [expr {round($::mouth_region_width * $dbu)}]
  set mouth_depth [expr {round($::mouth_region_depth * $dbu)}]
  set core [$block getCoreArea]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[regexp {^g_bank\\\[(\d+)\\\]\.u_bank\.g_lane\\\[(\d+)\\\]\.u_ram\.u_sram$} [$inst getName] -> bank lane]} {
      set macro($bank,$lane) [$inst getBBox]
    }
  }
  foreach key [lsort -dictionary [array names macro]] {
    lassign [split $key ,] bank lane
    if {$lane % 2 != 0} {
      continue
    }
    set pair [expr {$lane / 2}]
    set west $macro($bank,$lane)
    if {![info exists macro($bank,[expr {$lane + 1}])]} {
      error "place: bank $bank lane $lane has no partner lane"
    }
    set east $macro($bank,[expr {$lane + 1}])
    if {[$west xMin] > [$east xMin]} {
      lassign [list $east $west] west east
    }
    set x0 [expr {[$west xMax] + $halo}]
    set x1 [expr {[$east xMin] - $halo}]
    set y0 [$west yMin]
    set y1 [$west yMax]
    if {abs(($x1 - $x0) - round(($::channel_width - 2 * $::macro_halo) * $dbu)) > 1 || [$east yMin] != $y0} {
      error "place: the macros of bank $bank pair $pair do not face a channel of $::channel_width um"
    }
    set name payload_channel_${bank}_$pair
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group(prd_rdata,$bank,$pair) [odb::dbGroup_create $region $name]

    set middle [expr {($x0 + $x1) / 2}]
    if {$y0 > $centre_y} {
      lassign [list [expr {$y0 - $mouth_depth}] $y0] mouth_y0 mouth_y1
    } else {
      lassign [list $y1 [expr {$y1 + $mouth_depth}]] mouth_y0 mouth_y1
    }
    set name payload_mouth_${bank}_$pair
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {$middle - $mouth_width / 2}] $mouth_y0 [expr {$middle + $mouth_width / 2}] $mouth_y1
    set group(write_data,$bank,$pair) [odb::dbGroup_create $region $name]
  }
  set lane_bits 128
  foreach key [array names group] {
    set count($key) 0
  }
  foreach inst [$block getInsts] {
    if {![regexp {^g_bank\\\[(\d+)\\\]\.u_bank\.(write_data|prd_rdata)\\\[(\d+)\\\]} [$inst getName] -> bank register bit]} {
      continue
    }
    set target [payload_macro_of $inst]
    if {$target eq "NULL" || ![regexp {^g_bank\\\[(\d+)\\\]\.u_bank\.g_lane\\\[(\d+)\\\]} [$target getName] -> macro_bank lane]} {
      error "place: register [$inst getName] reaches no payload macro"
    }
    if {$macro_bank != $bank} {
      error "place: register [$inst getName] reaches [$target getName] of another bank"
    }
    set key $register,$bank,[expr {$lane / 2}]
    $group($key) addInst $inst
    incr count($key)
  }
  foreach key [lsort -dictionary [array names count]] {
    if {$count($key) != 2 * $lane_bits} {
      error "place: region $key holds $count($key) payload registers, not [expr {2 * $lane_bits}]"
    }
  }
  puts "place: [array size count] channel and mouth regions, [expr {2 * $lane_bits}] payload registers each"
}

# Remove the channel regions, so that later cells may use the channels
proc remove_payload_channel_regions {} {
  set block [ord::get_db_block]
  set removed 0
  foreach group [$block getGroups] {
    if {[string match payload_* [$group getName]]} {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block getRegions] {
    if {[string match payload_* [$region getName]]} {
      odb::dbRegion_destroy $region
      incr removed
    }
  }
  puts "place: removed $removed payload register regions"
}

# first global placement
payload_channel_regions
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
remove_payload_channel_regions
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
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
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
