# Parrotlet-RBM functional ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
set_thread_count $thread_count

# inputs and targets
# Setup repair aims at the flow's usual margin of 5 ps, since the sign-off's
# extraction reads the routed block about 2 ps slower than the flow's. It may
# resize release 1.0's logic cells in place to get there.
set base_db [flow_setting RBM_ECO_BASE $project_dir/build/rbm/flow/6_eco.odb]
set endpoints_file [flow_setting RBM_ECO_ENDPOINTS $project_dir/eco/rbm_eco1.endpoints]
set eco_prefix [flow_setting RBM_ECO_PREFIX eco1_]
set route_threads [flow_setting RBM_ROUTE_THREADS 8]
set python [flow_setting PYTHON python3]
set setup_margin 5
set hold_margin 3

# The sign-off's extraction read one new input at 322.2 ps against the
# 320 ps limit where the flow's read it under, so repair keeps 10% of each
# slew limit in hand.
set slew_margin 10
set isolation_slack 250
set isolation_master BUFx2_ASAP7_75t_L
set placement_rounds 30
set route_attempts 3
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
read_db $base_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
pin_clock_trunks
apply_cell_padding
set block [ord::get_db_block]

# Report setup, hold and limits on the extracted wires
proc report_routed {stage} {
  set line [format "%s: setup ss %.1f ps, ff %.1f ps, hold ss %.1f ps, ff %.1f ps" $stage \
    [worst_slack -max -corner ss] [worst_slack -max -corner ff] \
    [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
  puts "eco: $line"
  return $line
}

# List the worst endpoints at each corner, for setup and hold
proc worst_endpoints {} {
  set result {}
  foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
      set ends {}
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
      }
      dict set result "$corner $check" $ends
    }
  }
  return $result
}

# Report the worst slack of the endpoints that the ECO leaves alone
proc report_kept_endpoints {stage ends} {
  set figures {}
  dict for {key list} $ends {
    set worst ""
    foreach {pin slack} $list {
      if {![dict exists $::eco_endpoint_pins $pin]} {
        set worst $slack
        break
      }
    }
    if {$worst eq ""} {
      error "eco: no kept endpoint among the worst $key paths"
    }
    lappend figures [format "%s %.1f" $key $worst]
  }
  set line "$stage, kept endpoints: [join $figures {, }] ps"
  puts "eco: $line"
  return $line
}

# Location of a pin, or of its cell's centre where the pin has no shape
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Route in detail, and again without the wires of nets whose pins the router
# could not reach
# A routed block can stop the router with DRT-1231 on nets that no edit
# touched, so those nets lose their wires and the route runs again.
proc route_in_detail {label} {
  global block results_dir route_threads thread_count route_attempts
  set_thread_count $route_threads
  for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
    if {![catch {detailed_route -output_drc $results_dir/6_eco_drc.rpt -verbose 1} message]} {
      set_thread_count $thread_count
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set cleared 0
    foreach {whole name} [regexp -all -inline {pin ([^ ,]+)} $message] {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        dict set ::eco_touched [[$iterm getNet] getName] 1
        incr cleared
      }
    }
    puts "eco: $label, attempt $attempt stopped on DRT-1231, $cleared nets lose their wires"
    if {$cleared == 0} {
      error $message
    }
  }
  error "eco: $label, the router stopped $route_attempts times"
}

# Put back every frozen cell that a step has moved, at its own size, and
# count them. A frozen cell that repair resized in place keeps its new size
# only where it overlaps no other frozen cell.
proc restore_frozen_places {label} {
  global block start_places
  set count 0
  foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x != [lindex $place 0] || $y != [lindex $place 1] || [$inst getOrient] ne [lindex $place 2]} {
      set master_name [lindex $place 4]
      if {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
      }
      puts "eco: $label moved $name from [lrange $place 0 1] to $x $y, put back as $master_name"
      $inst setOrient [lindex $place 2]
      $inst setLocation [lindex $place 0] [lindex $place 1]
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  set rows {}
  foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
    }
  }
  foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $place 4]} {
      continue
    }
    set box [$inst getBBox]
    foreach span [dict get $rows [$box yMin]] {
      lassign $span left right other
      if {$other ne $name && [$box xMin] < $right && [$box xMax] > $left} {
        puts "eco: $label resized $name over $other, kept at [lindex $place 4]"
        $inst swapMaster [[ord::get_db] findMaster [lindex $place 4]]
        incr count
        break
      }
    }
  }
  return $count
}

# Lock every frozen cell around a legalization
# A frozen cell that the legalizer moves all the same is put back, and the
# new cells are legalized again around it.
proc legalize_new_cells {} {
  global block start_places
  foreach name [dict keys $start_places] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  restore_frozen_places "an earlier step"
  detailed_placement
  if {[restore_frozen_places "the legalizer"] > 0} {
    detailed_placement
    if {[restore_frozen_places "the second legalization"] > 0} {
      error "eco: the legalizer moves frozen cells"
    }
  }
  foreach name [dict keys $start_places] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex [dict get $start_places $name] 3]
    }
  }
}

# edits as the cone import writes them
set eco_touched {}
set eco_new_cells {}
set eco_endpoint_pins {}

proc eco_add_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} {
    error "eco: net $name exists"
  }
  dict set ::eco_touched $name 1
}

proc eco_add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists"
  }
  dict set ::eco_new_cells [$inst getName] 1
  return $inst
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: $inst_name or $net_name is missing"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      return
    }
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  if {![dict exists $::eco_new_cells [$inst getName]]} {
    dict set ::eco_endpoint_pins "[$inst getName]/$pin" 1
    dict set ::eco_endpoint_pins "[string map {\\ {}} [$inst getName]]/$pin" 1
  }
  $iterm connect $net
  dict set ::eco_touched $net_name 1
}

proc eco_remove_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] == 0} {
      dict set ::eco_touched [[$iterm getNet] getName] 1
    }
  }
  lappend ::eco_removed_cells "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

proc eco_remove_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "eco: net $name is missing or still connected"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict unset ::eco_touched $name
  odb::dbNet_destroy $net
}
set eco_removed_cells {}

# import the cones from the patched netlist
write_verilog -remove_cells [concat $tap_master FILLER*] $results_dir/6_eco_base.v
set view_arguments {}
foreach lef [concat $cell_lefs $macro_lefs] {
  lappend view_arguments --lef $lef
}
foreach lib $slow_libs {
  lappend view_arguments --liberty $lib
}
exec $python $project_dir/scripts/eco_cones.py --netlist $netlist_file --base $results_dir/6_eco_base.v \
  --endpoints $endpoints_file {*}$view_arguments --prefix $eco_prefix \
  --edits $results_dir/6_eco_edits.tcl --summary $results_dir/6_eco_cones.txt >@ stdout 2>@ stderr
source $results_dir/6_eco_edits.tcl

# record the frozen cells and fillers
set start_places {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {[$master isFiller]} {
    lappend fillers [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
  } else {
    dict set start_places [$inst getName] [list $x $y [$inst getOrient] [$inst getPlacementStatus] [$master getName]]
  }
}
puts "eco: [dict size $start_places] cells and [llength $fillers] fillers recorded"

# time the routed wires before the edits
hook_time_routed_wires $rcx_rules
set before [report_routed before]
set ends_before [worst_endpoints]

# find the read nets whose drivers have little setup slack
set critical_reads {}
foreach name $eco_read_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: read net $name is missing"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {$slack < $isolation_slack} {
        lappend critical_reads $name
      }
    }
  }
}
puts "eco: [llength $critical_reads] of [llength $eco_read_nets] read nets have under $isolation_slack ps of setup slack at their drivers"

# take the fillers out of the rows
# They come back at the end wherever no new cell stands.
remove_fillers

# apply the edits in an incremental routing session
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
eco_apply_edits
puts "eco: [dict size $eco_new_cells] cells added, [llength $eco_removed_cells] removed, [dict size $eco_endpoint_pins] endpoint pin names moved"
set kept_before [report_kept_endpoints before $ends_before]

# put the new loads of critical read nets behind a buffer at the driver
# A new load on such a net would slow the frozen paths through it.
set anchors {}
set index 0
foreach name $critical_reads {
  set net [$block findNet $name]
  set moved {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $eco_new_cells [[$iterm getInst] getName]]} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0} {
    continue
  }
  incr index
  set buffer [eco_add_cell ${eco_prefix}isolate_$index $isolation_master]
  eco_add_net ${eco_prefix}isolate_net_$index
  set isolated [$block findNet ${eco_prefix}isolate_net_$index]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $isolated
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $isolated
  dict set ::eco_touched $name 1
  dict set anchors [$buffer getName] [pin_location $driver]
}
puts "eco: $index isolation buffers"

# place each new cell next to its loads
# The neighbours of a cell are the loads of its outputs, so that a gate in
# front of a macro pin or a register stands beside it and the clear's control
# nets, which reach every bank, pull no gate away. A cell without a load
# takes the mean of the drivers of its inputs. Cells that drive only new
# cells take their places over the rounds.
set neighbours {}
foreach name [dict keys $eco_new_cells] {
  set inst [$block findInst $name]
  set loads {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {$other eq $iterm || [$other isOutputSignal] == $output} {
        continue
      }
      set other_name [[$other getInst] getName]
      if {[dict exists $eco_new_cells $other_name]} {
        set entry [list new $other_name]
      } else {
        set entry [list fixed {*}[pin_location $other]]
      }
      if {$output} {
        lappend loads $entry
      } else {
        lappend drivers $entry
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        if {$output} {
          lappend loads [list fixed $x $y]
        } else {
          lappend drivers [list fixed $x $y]
        }
      }
    }
  }
  dict set neighbours $name [expr {[llength $loads] > 0 ? $loads : $drivers}]
}
set targets $anchors
for {set round 1} {$round <= $placement_rounds} {incr round} {
  foreach name [dict keys $neighbours] {
    if {[dict exists $anchors $name]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach neighbour [dict get $neighbours $name] {
      if {[lindex $neighbour 0] eq "fixed"} {
        lassign $neighbour kind x y
      } elseif {[dict exists $targets [lindex $neighbour 1]]} {
        lassign [dict get $targets [lindex $neighbour 1]] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set targets $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach name [dict keys $eco_new_cells] {
  if {![dict exists $targets $name]} {
    error "eco: new cell $name joins nothing that has a place"
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [dict get $targets $name] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# clock each new register from the leaf net of the nearest frozen register
# on the free-running core clock
proc free_running {net} {
  global block free_running_nets
  if {[dict exists $free_running_nets [$net getName]]} {
    return [dict get $free_running_nets [$net getName]]
  }
  set result 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk"} {
      set result 1
    }
  }
  if {!$result} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[$iterm getInst] getMaster]
        set inputs [lmap other [[$iterm getInst] getITerms] {
          expr {[$other isInputSignal] && [$other getNet] ne "NULL" ? [$other getNet] : [continue]}
        }]
        if {[regexp {^(BUF|INV)} [$master getName]] && [llength $inputs] == 1} {
          set result [free_running [lindex $inputs 0]]
        }
      }
    }
  }
  dict set free_running_nets [$net getName] $result
  return $result
}
set free_running_nets {}
set clock_sinks {}
foreach inst [$block getInsts] {
  if {[dict exists $eco_new_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    lappend clock_sinks [list $inst {*}[pin_location $clock] [$clock getNet]]
  }
}
set clock_choices {}
foreach {name master_name} $eco_new_registers {
  set inst [$block findInst $name]
  lassign [dict get $targets [$inst getName]] x y
  set ranked [lsort -real -index 0 [lmap sink $clock_sinks {
    lassign $sink sink_inst sink_x sink_y sink_net
    list [expr {hypot($sink_x - $x, $sink_y - $y)}] $sink_inst $sink_net
  }]]
  set chosen ""
  foreach candidate $ranked {
    lassign $candidate distance sink_inst sink_net
    if {[free_running $sink_net]} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    error "eco: no register on the free-running clock for $name"
  }
  lassign $chosen distance sink_inst sink_net
  [$inst findITerm CLK] connect $sink_net
  dict set eco_touched [$sink_net getName] 1
  set line [format "%s on %s, from %s at %.1f um" [$inst getName] [$sink_net getName] [$sink_inst getName] [expr {$distance / double([$block getDefUnits])}]]
  lappend clock_choices $line
  puts "eco: clock of $line"
}

# legalize the new cells with every frozen cell locked
legalize_new_cells

# route the touched nets again
set rerouted {}
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict set rerouted $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file delete -force $results_dir/5_2_congestion.rpt
global_route -end_incremental -congestion_report_file $results_dir/5_2_congestion.rpt
route_in_detail "edits"

# time the routed edits
hook_time_routed_wires $rcx_rules
set edited [report_routed edited]
set kept_edited [report_kept_endpoints edited [worst_endpoints]]
report_check_types -max_slew -max_capacitance -violators > $results_dir/6_eco_limits_edited.rpt

# repair the new logic only where it misses
# The frozen cells are kept as they are, so that repair sizes and buffers the
# new cells alone.
set repaired 0
set stream [open $results_dir/6_eco_limits_edited.rpt]
set limit_violations [expr {[string trim [read $stream]] ne ""}]
close $stream
set setup_worst [expr {min([worst_slack -max -corner ss], [worst_slack -max -corner ff])}]
set hold_worst [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
if {$setup_worst < $setup_margin || $hold_worst < $hold_margin || $limit_violations} {
  set repaired 1
  # Registers, clock cells, macros and taps of release 1.0 are kept as they
  # are. Its other cells may be resized in place, never moved, since the
  # rerouted nets can cost the frozen paths beside them a few picoseconds.
  set frozen_cells {}
  set frozen_names {}
  foreach name [dict keys $start_places] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match clk* $name]
        || [regexp {^(ICG|TAPCELL|TIE)} [$master getName]]} {
      $inst setDoNotTouch 1
      lappend frozen_cells $inst
      lappend frozen_names $name
    }
  }
  # The timer's own list is set too, since repair reads it for sizing and
  # pin swaps.
  set timer_frozen [get_cells -quiet $frozen_names]
  set_dont_touch $timer_frozen
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  if {$setup_worst < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp
  }
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  restore_frozen_places "repair"
  foreach inst $frozen_cells {
    $inst setDoNotTouch 0
  }
  unset_dont_touch $timer_frozen
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![[$inst getMaster] isFiller]} {
      dict set eco_new_cells [$inst getName] 1
    }
  }
  legalize_new_cells
  global_route -end_incremental -congestion_report_file $results_dir/5_2_congestion.rpt
  route_in_detail "repair"
  hook_time_routed_wires $rcx_rules
}
set after [report_routed after]
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -digits 1
set kept_after [report_kept_endpoints after [worst_endpoints]]
report_check_types -max_slew -max_capacitance -violators > $results_dir/6_eco_limits_after.rpt

# put the recorded fillers back wherever no new cell stands, and fill the rest
set taken {}
set grown {}
foreach {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $place 4]} {
    lappend grown $name
  }
}
foreach name [concat [dict keys $eco_new_cells] $grown] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set widths {}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  if {![dict exists $widths $master_name]} {
    dict set widths $master_name [[[ord::get_db] findMaster $master_name] getWidth]
  }
  set right [expr {$x + [dict get $widths $master_name]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
puts "eco: $restored fillers put back, [llength $dropped] under new cells"
filler_placement -prefix ${eco_prefix}FILLER_ $filler_cells
foreach {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lassign [$inst getLocation] x y
    if {$x != [lindex $place 0] || $y != [lindex $place 1]} {
      puts "eco: moved [$inst getName] [$inst getPlacementStatus] from [lrange $place 0 1] to $x $y"
    }
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# A test of the check below may ask for one frozen cell to be moved by a site.
if {[flow_setting RBM_ECO_BAD_INPUT ""] eq "moved_cell"} {
  set name [lindex [dict keys $start_places] 0]
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  puts "eco: bad input: moved $name by one site"
}

# check that no frozen cell moved
set moved {}
set resized {}
set missing {}
foreach {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [$inst getLocation] x y
  lassign $place start_x start_y orient status master_name
  if {$x != $start_x || $y != $start_y || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    lappend resized "$name $master_name [[$inst getMaster] getName]"
  }
}
set removed_names [lmap cell $eco_removed_cells {lindex $cell 0}]
foreach name $missing {
  set master_name [lindex [dict get $start_places $name] 4]
  if {$name ni $removed_names && [string match TIE* $master_name]} {
    lappend eco_removed_cells "$name $master_name"
    lappend removed_names $name
  }
}
set unlisted [lmap name $missing {expr {$name in $removed_names ? [continue] : $name}}]
puts "eco: [llength $moved] frozen cells moved, [llength $resized] resized, [llength $missing] removed ([llength $unlisted] not by the sweep)"
set added [lmap name [dict keys $eco_new_cells] {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]

# write the database and the report
set summary [open $results_dir/6_eco.rpt w]
puts $summary $before
puts $summary $edited
puts $summary $after
puts $summary $kept_before
puts $summary $kept_edited
puts $summary $kept_after
puts $summary "repair_run $repaired"
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $missing]"
puts $summary "cells_moved [llength $moved]"
puts $summary "cells_resized [llength $resized]"
puts $summary "fillers_removed [llength $dropped]"
puts $summary "fillers_added [llength [lmap inst [$block getInsts] {expr {[string match ${eco_prefix}FILLER_* [$inst getName]] ? 1 : [continue]}}]]"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "isolation_buffers $index"
puts $summary "# read nets put behind an isolation buffer"
foreach name $critical_reads {
  puts $summary $name
}
puts $summary "# new register clocks"
foreach line $clock_choices {
  puts $summary $line
}
puts $summary "# frozen cells resized (cell, start master, final master)"
foreach line $resized {
  puts $summary $line
}
puts $summary "# frozen cells moved"
foreach name $moved {
  puts $summary $name
}
puts $summary "# cells removed"
foreach line $eco_removed_cells {
  puts $summary $line
}
puts $summary "# cells removed other than by the sweep"
foreach name $unlisted {
  puts $summary $name
}
puts $summary "# fillers removed, since a new cell stands on them"
foreach name $dropped {
  puts $summary $name
}
close $summary
if {[llength $moved] > 0 || [llength $unlisted] > 0} {
  error "eco: [llength $moved] frozen cells moved and [llength $unlisted] went missing; see $results_dir/6_eco.rpt"
}
write_db $results_dir/6_eco.odb
puts "eco: wrote $results_dir/6_eco.odb and 6_eco.rpt"
