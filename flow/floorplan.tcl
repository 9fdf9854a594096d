# Parrotlet-RBM floorplan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
file mkdir $results_dir
set_thread_count $thread_count

# read the design
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Convert microns to database units
proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Round a length down to a whole number of steps
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Place a macro, then move it up or down onto the M4 track grid of its pins
proc place_on_track {inst x y orient direction} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  set grid [$::block findTrackGrid [$::tech findLayer M4]]
  lassign [$grid getGridPatternY 0] origin - pitch
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      break
    }
  }
  set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch}]
  if {$offset != 0} {
    set shift [expr {$direction eq "up" ? $pitch - $offset : -$offset}]
    $inst setLocation [to_dbu $x] [expr {[to_dbu $y] + $shift}]
  }
  $inst setPlacementStatus FIRM
}

# List the ports that match any of some patterns, in bit order
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# measure the cells and sort the macros by master and bank
set payload_macros {}
set link_macros {}
set table_macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # count a flop at the area of the scan flop that replaces it after the floorplan
  if {[regexp {^DFF([HL])QN(x\d+_.*)$} [$master getName] -> edge rest]} {
    set twin [[ord::get_db] findMaster SDF$edge$rest]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  switch [$master getName] {
    fakeram_256x128 {
      if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        error "floorplan: payload macro $name is outside any g_bank instance"
      }
      lappend payload_macros [list $bank $name $inst]
    }
    fakeram7_64x28 {
      if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        error "floorplan: link macro $name is outside any g_bank instance"
      }
      lappend link_macros [list $bank $name $inst]
    }
    fakeregfile_128x64 {
      lappend table_macros [list 0 $name $inst]
    }
    default {
      error "floorplan: unexpected macro [$master getName] ($name)"
    }
  }
}
set payload_macros [lsort -dictionary -index 1 $payload_macros]
set link_macros [lsort -dictionary -index 1 $link_macros]
set table_macros [lsort -dictionary -index 1 $table_macros]
set bank_count [llength $link_macros]
if {$bank_count < 5 || $bank_count > 8} {
  error "floorplan: found $bank_count banks, expected 5 to 8"
}
if {[llength $payload_macros] != 4 * $bank_count} {
  error "floorplan: found [llength $payload_macros] payload macros for $bank_count banks"
}
if {[llength $table_macros] != 5} {
  error "floorplan: found [llength $table_macros] table macros, expected 5"
}
puts "floorplan: $bank_count banks, [llength $payload_macros] payload, [llength $link_macros] link and [llength $table_macros] table macros"

# size the core
if {$core_area > 0} {
  set area_source "RBM_CORE_AREA"
} else {
  set core_area [expr {($cell_area * $placement_growth + $macro_area) / $core_utilization}]
  set area_source "netlist"
}
set core_width [snap_down [expr {sqrt($core_area * $core_aspect)}] $site_width]
set core_height [snap_down [expr {$core_area / $core_width}] $row_height]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2 from the %s, %.3f x %.3f um" \
  $cell_area $macro_area $core_area $area_source $core_width $core_height]

# outline
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $tracks_file

# payload rows
# Each bank is two facing pairs. The pair's west macro is mirrored so that its
# pin edge faces the channel, and pairs of neighbouring banks abut back to back.
set payload_master [[lindex $payload_macros 0 2] getMaster]
set payload_width [expr {[$payload_master getWidth] / double($dbu)}]
set payload_height [expr {[$payload_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $payload_width + $channel_width}]
set north_banks [expr {($bank_count + 1) / 2}]
set row_width [expr {2 * $north_banks * $pair_width}]
set band_width [expr {$core_width - $row_width}]
if {$band_width < 2 * $channel_width} {
  error [format "floorplan: the payload row (%.1f um) leaves %.1f um of a %.1f um core for the bands" \
    $row_width $band_width $core_width]
}
set west_width [snap_down [expr {$band_width * $west_share}] $site_width]
set row_x0 [expr {$core_x0 + $west_width}]

# place each row flush with its core edge
set channels {}
foreach macro $payload_macros {
  lassign $macro bank name inst
  set lane [expr {[lsearch -exact [lmap m $payload_macros {lindex $m 1}] $name] % 4}]
  if {$bank < $north_banks} {
    set column $bank
    set row north
  } else {
    set column [expr {$bank - $north_banks}]
    set row south
  }
  set pair [expr {$lane / 2}]
  set side [expr {$lane % 2}]
  set pair_x [expr {$row_x0 + (2 * $column + $pair) * $pair_width}]
  set x [expr {$pair_x + $side * ($payload_width + $channel_width)}]
  if {$row eq "north"} {
    place_on_track $inst $x [expr {$core_y1 - $payload_height}] [lindex {MY R0} $side] down
  } else {
    place_on_track $inst $x $core_y0 [lindex {R180 MX} $side] up
  }
  if {$side == 0} {
    lappend channels [list $bank $row $pair [expr {$pair_x + $payload_width}] [expr {$pair_x + $payload_width + $channel_width}]]
  }
}

# the spine lies between the rows
set spine_y0 $core_y0
set spine_y1 $core_y1
foreach macro $payload_macros {
  set box [[lindex $macro 2] getBBox]
  if {[lindex $macro 0] < $north_banks} {
    set spine_y1 [expr {min($spine_y1, [$box yMin] / double($dbu))}]
  } else {
    set spine_y0 [expr {max($spine_y0, [$box yMax] / double($dbu))}]
  }
}
puts [format "floorplan: west band %.2f um, payload rows from x %.2f, %d channels of %.2f um" \
  $west_width $row_x0 [llength $channels] $channel_width]

# link macros
# The link macros stand in a column at the south core edge, one channel east
# of the shorter south payload row, with their pin edges facing it. The spine
# is left whole for the buses, and the drain, which reads the links most,
# lies beside them.
set spine_centre [expr {($core_x0 + $core_x1) / 2.0}]
set link_master [[lindex $link_macros 0 2] getMaster]
set link_height [expr {[$link_master getHeight] / double($dbu)}]
set south_end $core_x0
foreach macro $payload_macros {
  set box [[lindex $macro 2] getBBox]
  if {[$box yMax] <= [to_dbu $spine_y0]} {
    set south_end [expr {max($south_end, [$box xMax] / double($dbu))}]
  }
}
set link_x [snap_down [expr {$south_end + $channel_width}] $site_width]
set link_channel_centre [expr {($south_end + $link_x) / 2.0}]
set y $core_y0
foreach macro $link_macros {
  lassign $macro bank name inst
  place_on_track $inst $link_x $y R0 up
  set y [expr {$y + $link_height + $link_gap}]
}

# table macros
# The five tables stand in one row in the north-west corner of the west band,
# flush with the north and west core edges, so that the spine is left whole
# from the west band to the drain. The four island tables are two facing
# pairs, and the context table, the odd one, comes last with its pins facing
# west into a channel of its own and its back to the north payload row, a
# halo from each. The three channels share the room that the row leaves, so
# that no short rows lie between the macros.
set table_master [[lindex $table_macros 0 2] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set table_x1 [expr {$row_x0 - 2 * $macro_halo}]
set table_gap [snap_down [expr {($table_x1 - $core_x0 - 5 * $table_width) / 3.0}] $site_width]
if {$table_gap < $table_channel_width} {
  error [format "floorplan: the west band (%.1f um) leaves %.2f um channels between the tables" \
    $west_width $table_gap]
}
if {![string match *context_table* [lindex $table_macros 4 1]]} {
  error "floorplan: the last table macro is [lindex $table_macros 4 1], not the context table"
}
set table_y [expr {$core_y1 - $table_height}]
set x $core_x0
set index 0
foreach macro $table_macros {
  lassign $macro - name inst
  if {$index == 4} {
    set x [expr {$table_x1 - $table_width}]
  }
  place_on_track $inst $x $table_y [lindex {MY R0 MY R0 R0} $index] down
  set x [expr {$x + $table_width + ($index % 2 == 0 ? $table_gap : 0.0)}]
  incr index
}
puts [format "floorplan: table row from x %.2f to %.2f um, channels of %.2f um" $core_x0 $table_x1 $table_gap]

# stop on macros that leave the core or overlap
set placed [concat $payload_macros $link_macros $table_macros]
foreach first $placed {
  set box [[lindex $first 2] getBBox]
  if {[$box xMin] < [to_dbu $core_x0] || [$box yMin] < [to_dbu $core_y0]
      || [$box xMax] > [to_dbu $core_x1] || [$box yMax] > [to_dbu $core_y1]} {
    error "floorplan: [lindex $first 1] lies outside the core, which is too small for the macros"
  }
  foreach second $placed {
    set other [[lindex $second 2] getBBox]
    if {[lindex $first 1] ne [lindex $second 1] && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "floorplan: [lindex $first 1] overlaps [lindex $second 1], so the spine is too low for the core"
    }
  }
}

# reserved M7 tracks
reserve_m7_tracks

# cut rows at the macros and insert taps
# Channel rows are shorter than the tap pitch, so tapcell gives each of them
# its own end taps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# clock pins at the south centre
# The clocks enter on M7, off the reserved tracks, so that their trunks climb
# over the south payload row on the clock layers.
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
set m7_origin [lindex [$m7_grid getGridPatternX 0] 0]
set m7_pitch [lindex [$m7_grid getGridPatternX 0] 2]
set track [expr {int(([to_dbu $spine_centre] - $m7_origin) / $m7_pitch)}]
set offset 0
foreach port $clock_ports {
  while {($track + $offset) % $reserved_m7_period == 0} {
    incr offset
  }
  set x [expr {($m7_origin + ($track + $offset) * $m7_pitch) / double($dbu)}]
  place_pin -pin_name $port -layer $clock_pin_layer -location [list $x 0] -pin_size {0.032 0.5}
  set offset [expr {$offset + 2 * $reserved_m7_period}]
}

# keep the other south pins off the payload macros
# A pin under a macro could reach the spine only across the macro on M6.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set pin_pitch [expr {$pin_pitch_tracks * [lindex [$m4_grid getGridPatternY 0] 2] / double($dbu)}]
set south_gaps {}
set excluded {}
set x $core_x0
foreach macro [lsort -real -index 0 [lmap m $payload_macros {
  set box [[lindex $m 2] getBBox]
  if {[$box yMin] > [to_dbu $spine_y0]} continue
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}]] {
  lassign $macro macro_x0 macro_x1
  if {$macro_x0 > $x} {
    lappend south_gaps [list $x $macro_x0]
  }
  lappend excluded -exclude bottom:[expr {$macro_x0 - $pin_pitch}]-[expr {$macro_x1 + $pin_pitch}]
  set x $macro_x1
}
lappend south_gaps [list $x $core_x1]

# resets in the south gap nearest the clocks
set nearest {}
foreach gap $south_gaps {
  set middle [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
  if {$nearest eq "" || abs($middle - $spine_centre) < abs([lindex $nearest 0] - $spine_centre)} {
    set nearest [list $middle {*}$gap]
  }
}
set_io_pin_constraint -pin_names [port_names $reset_ports] -region bottom:[lindex $nearest 1]-[lindex $nearest 2]

# ingress and status on the west edge, centred on the spine
# Buses keep their bit order along the edge.
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]
set ingress_pins [port_names $ingress_ports]
set status_pins [port_names $status_ports]
set ingress_y0 [expr {$spine_middle - 0.6 * [llength $ingress_pins] * $pin_pitch}]
set ingress_y1 [expr {$spine_middle + 0.6 * [llength $ingress_pins] * $pin_pitch}]
set status_y0 [expr {$ingress_y0 - 1.2 * [llength $status_pins] * $pin_pitch}]
set_io_pin_constraint -pin_names $ingress_pins -region left:$ingress_y0-$ingress_y1 -group -order
set_io_pin_constraint -pin_names $status_pins -region left:$status_y0-$ingress_y0 -group -order

# host DMA on the east edge, centred on the spine
set dma_pins [port_names $dma_ports]
set dma_y0 [expr {$spine_middle - 0.6 * [llength $dma_pins] * $pin_pitch}]
set dma_y1 [expr {$spine_middle + 0.6 * [llength $dma_pins] * $pin_pitch}]
set_io_pin_constraint -pin_names $dma_pins -region right:$dma_y0-$dma_y1 -group -order

# APB and test pins on the south edge, west of the clocks
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:$core_x0-$spine_centre
place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_south -min_distance $pin_pitch \
  -corner_avoidance 2.0 {*}$excluded

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 lines
# Each line lies midway between two reserved M7 tracks, so that its via stacks
# stay off them. Lines are grouped in columns of alternating VDD and VSS.
set line_pitch [expr {$m7_pitch * $reserved_m7_period / double($dbu)}]
set line_origin [expr {($m7_origin + $m7_pitch * $reserved_m7_period / 2.0) / double($dbu)}]
set column_lines [expr {2 * $m9_lines_per_strap}]
set line_nets [dict create]

# Add a column of lines centred near a position, unless lines are there already
proc add_column {centre {lines 0}} {
  if {$lines == 0} {
    set lines $::column_lines
  }
  set first [expr {round(($centre - $::line_origin) / $::line_pitch - ($lines - 1) / 2.0)}]
  for {set slot $first} {$slot < $first + $lines} {incr slot} {
    if {[dict exists $::line_nets $slot]} {
      return 0
    }
  }
  for {set slot $first} {$slot < $first + $lines} {incr slot} {
    dict set ::line_nets $slot [lindex {VDD VSS} [expr {($slot - $first) % 2}]]
  }
  return 1
}

# Tell whether enough lines of both nets lie wholly over a macro's supply pins
proc macro_is_crossed {inst} {
  set box [$inst getBBox]
  set margin [expr {0.1 + $::m9_line_width / 2.0}]
  set x0 [expr {[$box xMin] / double($::dbu) + $margin}]
  set x1 [expr {[$box xMax] / double($::dbu) - $margin}]
  set nets {}
  dict for {slot net} $::line_nets {
    set x [expr {$::line_origin + $slot * $::line_pitch}]
    if {$x >= $x0 && $x <= $x1} {
      lappend nets $net
    }
  }
  set vdd [llength [lsearch -all -exact $nets VDD]]
  set vss [llength [lsearch -all -exact $nets VSS]]
  return [expr {min($vdd, $vss) >= $::macro_lines_per_net}]
}

# Drop every line that lies partly over a macro, since it could carry no via
# stack onto the macro's pins there
proc drop_straddling_lines {macros} {
  set margin [expr {0.1 + $::m9_line_width / 2.0}]
  foreach macro $macros {
    set box [[lindex $macro 2] getBBox]
    set x0 [expr {[$box xMin] / double($::dbu)}]
    set x1 [expr {[$box xMax] / double($::dbu)}]
    dict for {slot net} $::line_nets {
      set x [expr {$::line_origin + $slot * $::line_pitch}]
      set inside [expr {$x >= $x0 + $margin && $x <= $x1 - $margin}]
      set outside [expr {$x + $::m9_line_width / 2.0 <= $x0 || $x - $::m9_line_width / 2.0 >= $x1}]
      if {!$inside && !$outside} {
        dict unset ::line_nets $slot
      }
    }
  }
}

# a narrow column in every channel
# The channel's own rows need a line of each net, but every line drops a via
# stack onto each rail it crosses, and a wide column would wall the channel's
# wires off from one macro's pins.
foreach channel $channels {
  add_column [expr {([lindex $channel 3] + [lindex $channel 4]) / 2.0}] $channel_lines
}

# a narrow column in the channel before the link macros
add_column $link_channel_centre $channel_lines

# one column in every channel between table macros
set table_boxes [lsort -integer -index 0 [lmap macro $table_macros {
  set box [[lindex $macro 2] getBBox]
  list [$box xMin] [$box xMax]
}]]
for {set index 1} {$index < [llength $table_boxes]} {incr index} {
  set gap_x0 [lindex $table_boxes [expr {$index - 1}] 1]
  set gap_x1 [lindex $table_boxes $index 0]
  if {$gap_x1 > $gap_x0} {
    add_column [expr {($gap_x0 + $gap_x1) / 2.0 / $dbu}] $channel_lines
  }
}

# one column on each pair of payload macros that abut back to back
# A payload macro's supply pins reach the grid only where an M9 line crosses
# them. A column on the shared edge crosses both macros, and a macro with no
# neighbour gets a column of its own. The shared column has two more lines,
# since the line nearest the edge can carry no via stack.
set back_edges {}
foreach macro $payload_macros {
  set inst [lindex $macro 2]
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    lappend back_edges [list [$box xMin] [$box yMin]]
  } else {
    lappend back_edges [list [$box xMax] [$box yMin]]
  }
}
foreach macro $payload_macros edge $back_edges {
  set box [[lindex $macro 2] getBBox]
  if {[llength [lsearch -all -exact $back_edges $edge]] > 1} {
    add_column [expr {[lindex $edge 0] / double($dbu)}] [expr {$column_lines + 2}]
  } else {
    add_column [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}

# columns across the bands at the strap pitch
# The south-east area east of the link macros is a band too. Its rails were
# fed from one end only, 16 um away, and dropped 2.4% on VDD and 3.0% on VSS
# in the first full pass.
set row_x1 [expr {$row_x0 + $row_width}]
set link_x1 [expr {$link_x + [$link_master getWidth] / double($dbu) + $macro_halo}]
foreach {band_x0 band_x1} [list $core_x0 $row_x0 $row_x1 $core_x1 $link_x1 $row_x1] {
  set count [expr {max(1, int(ceil(($band_x1 - $band_x0) / $m9_strap_pitch)))}]
  set step [expr {($band_x1 - $band_x0) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    add_column [expr {$band_x0 + ($index + 0.5) * $step}]
  }
}

# more columns on macros that too few lines cross
set all_macros [concat $payload_macros $link_macros $table_macros]
drop_straddling_lines $all_macros
foreach macro $all_macros {
  set inst [lindex $macro 2]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set shift 0.0
  while {![macro_is_crossed $inst]} {
    if {$shift > ([$box getDX] / double($dbu)) / 2.0} {
      error "floorplan: no room for an M9 column on [$inst getName]"
    }
    if {![add_column [expr {$centre + $shift}]]} {
      add_column [expr {$centre - $shift}]
    }
    drop_straddling_lines $all_macros
    set shift [expr {$shift + $line_pitch}]
  }
}
foreach macro $all_macros {
  if {![macro_is_crossed [lindex $macro 2]]} {
    error "floorplan: fewer than $macro_lines_per_net M9 lines of each net cross [lindex $macro 1]"
  }
}

# draw the lines
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {slot net} $line_nets {
  add_pdn_stripe -grid core -layer M9 -width $m9_line_width -pitch $line_pitch \
    -spacing [expr {$line_pitch - $m9_line_width}] \
    -offset [expr {$line_origin + $slot * $line_pitch - $core_x0}] -number_of_straps 1 -nets $net
}
puts "floorplan: [dict size $line_nets] M9 lines"
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

# macro supply pins
# Macro grids take no halo, so that an M9 line beside a neighbouring macro
# still drops its via stacks onto the macro below it.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

# build the grid and stop on any via that could not be placed
set failed_vias $results_dir/1_floorplan_failed_vias.rpt
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias] && [file size $failed_vias] > 0} {
  error "floorplan: pdngen left vias out, see $failed_vias"
}

# stop on any M9 strap that the plan does not have
# The grid generator adds a thin strap of its own to a rail that no line
# crosses, and such a strap lies on reserved M7 tracks.
set planned {}
dict for {slot net} $line_nets {
  lappend planned [to_dbu [expr {$line_origin + $slot * $line_pitch}]]
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        if {$x ni $planned} {
          error "floorplan: pdngen added an M9 strap of its own at x [expr {$x / double($dbu)}] um"
        }
      }
    }
  }
}

# save
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
report_design_area
puts "floorplan: wrote $results_dir/1_floorplan.odb"
