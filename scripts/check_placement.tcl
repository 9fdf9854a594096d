# Placement check

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
source $project_dir/flow/rules.tcl
set def_file [flow_setting RBM_PLACED_DEF $results_dir/3_place.def]
set failures 0

# Print a miss and count it
proc miss {message} {
  puts "check_placement: FAIL $message"
  incr ::failures
}

# Convert database units to microns
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# read the placed design
puts "check_placement: reading $def_file"
if {![file exists $def_file]} {
  puts "check_placement: FAIL no placed design at $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline
puts "check_placement: checking the outline"
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} {
  miss [format "the core is %.2f x %.2f um, aspect %.3f, not %.2f" $core_width $core_height $aspect $core_aspect]
}
set core_area_um2 [expr {$core_width * $core_height}]
if {$core_area > 0 && abs($core_area_um2 - $core_area) > 0.01 * $core_area} {
  miss [format "the core area is %.0f um2, not the fixed %.0f um2" $core_area_um2 $core_area]
}

# sort the instances
set payload {}
set links {}
set tables {}
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    switch [$master getName] {
      fakeram_256x128 { lappend payload $inst }
      fakeram7_64x28 { lappend links $inst }
      fakeregfile_128x64 { lappend tables $inst }
      default { miss "unexpected macro [$master getName] ([$inst getName])" }
    }
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    miss "[$inst getName] is not placed"
  }
  lappend cells $inst
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilization
# Fill and decap cells and padding are not counted, taps are.
puts "check_placement: checking utilization"
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]
puts [format "check_placement: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area_um2 $utilization]
if {$utilization > 100.0 * $core_utilization} {
  miss [format "utilization %.2f%% is over %.0f%%" $utilization [expr {100.0 * $core_utilization}]]
}

# macro counts and banks
puts "check_placement: checking the macros"
set banks {}
foreach inst [concat $payload $links] {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    miss "[$inst getName] belongs to no g_bank instance"
    continue
  }
  set bank_of($inst) $bank
  if {$bank ni $banks} {
    lappend banks $bank
  }
}
set bank_count [llength $banks]
if {$bank_count < 5 || $bank_count > 8} {
  miss "$bank_count banks, expected 5 to 8"
}
if {[llength $payload] != 4 * $bank_count || [llength $links] != $bank_count || [llength $tables] != 5} {
  miss "[llength $payload] payload, [llength $links] link and [llength $tables] table macros for $bank_count banks"
}

# macros are fixed, inside the core and apart
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] lies outside the core"
  }
}
foreach a $macros {
  foreach b $macros {
    if {$a eq $b || [$a getId] > [$b getId]} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      miss "[$a getName] overlaps [$b getName]"
    }
  }
}

# macro pins on the M4 track grid
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin - m4_pitch
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
      miss "the pins of [$inst getName] are off the M4 tracks"
    }
    break
  }
}

# payload rows
# North row macros are R0 or MY and flush with the core top, south row macros
# MX or R180 and flush with the core bottom. The pins of R0 and MX face west,
# those of MY and R180 east.
set north {}
set south {}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $payload {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$box yMin] > $centre_y} {
    lappend north $inst
    if {$orient ni {R0 MY}} {
      miss "[$inst getName] in the north row is $orient, not R0 or MY"
    }
    if {[$core yMax] - [$box yMax] >= $m4_pitch} {
      miss "[$inst getName] is [um [expr {[$core yMax] - [$box yMax]}]] um below the core top"
    }
  } else {
    lappend south $inst
    if {$orient ni {MX R180}} {
      miss "[$inst getName] in the south row is $orient, not MX or R180"
    }
    if {[$box yMin] - [$core yMin] >= $m4_pitch} {
      miss "[$inst getName] is [um [expr {[$box yMin] - [$core yMin]}]] um above the core bottom"
    }
  }
}

# Tell on which side a payload or table macro has its pins
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

# facing pairs and back-to-back abutment
# Neighbours in a row are either back to back and abutting, or facing each
# other across a channel of exactly the channel width.
set channel [expr {round($channel_width * $dbu)}]
set channels {}
foreach row [list $north $south] name {north south} {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set left [lindex $row [expr {$index - 1}]]
    set right [lindex $row $index]
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    if {[pin_side $left] eq "east" && [pin_side $right] eq "west"} {
      if {abs($gap - $channel) > 1} {
        miss "[$left getName] and [$right getName] face a channel of [um $gap] um, not $channel_width um"
      }
      lappend channels [list $name [[$left getBBox] xMax] [[$right getBBox] xMin]]
    } elseif {[pin_side $left] eq "west" && [pin_side $right] eq "east"} {
      if {$gap != 0} {
        miss "[$left getName] and [$right getName] are back to back [um $gap] um apart, not abutting"
      }
    } else {
      miss "[$left getName] and [$right getName] have their pins on the same side"
    }
  }
  if {[llength $row] > 0 && [pin_side [lindex $row 0]] ne "east"} {
    miss "the first macro of the $name row has its pins on the band side"
  }
  if {[llength $row] > 0 && [pin_side [lindex $row end]] ne "west"} {
    miss "the last macro of the $name row has its pins on the band side"
  }
}

# each bank in one row, in two neighbouring pairs
foreach bank $banks {
  set members {}
  foreach inst $payload {
    if {[info exists bank_of($inst)] && $bank_of($inst) == $bank} {
      lappend members $inst
    }
  }
  set rows [lsort -unique [lmap inst $members {expr {[[$inst getBBox] yMin] > $centre_y ? "north" : "south"}}]]
  set x0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
  set width [expr {4 * [[[lindex $members 0] getMaster] getWidth] + 2 * $channel}]
  if {[llength $rows] != 1 || abs(($x1 - $x0) - $width) > 1} {
    miss "the macros of bank $bank are not two neighbouring pairs in one row"
  }
  set bank_x($bank) [list $x0 $x1 [lindex $rows 0]]
}

# spine between the rows
set spine_y0 [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set spine_y1 [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]

# link macros in one column at the south edge, a channel east of the south row
set south_end [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] xMax}]]
set link_x [lsort -unique [lmap inst $links {[$inst getBBox] xMin}]]
if {[llength $link_x] != 1} {
  miss "the link macros are not in one column"
}
set lowest [tcl::mathfunc::min {*}[lmap inst $links {[$inst getBBox] yMin}]]
if {$lowest - [$core yMin] >= $m4_pitch} {
  miss "the lowest link macro is not at the south core edge"
}
foreach inst $links {
  set box [$inst getBBox]
  if {[$box yMax] > $spine_y0} {
    miss "[$inst getName] reaches into the spine"
  }
  if {[$inst getOrient] ne "R0"} {
    miss "the pins of [$inst getName] do not face west"
  }
  if {[$box xMin] - $south_end < round(($channel_width - 0.1) * $dbu)} {
    miss "[$inst getName] leaves less than a channel to the south payload row"
  }
}

# table macros in one row in the north-west corner
set table_y [lsort -unique [lmap inst $tables {[$inst getBBox] yMax}]]
if {[llength $table_y] != 1} {
  miss "the table macros are not in one row"
} elseif {[$core yMax] - $table_y >= $m4_pitch} {
  miss "the table row is not at the north core edge"
}
set row_start [tcl::mathfunc::min {*}[lmap inst [concat $north $south] {[$inst getBBox] xMin}]]
set table_start [tcl::mathfunc::min {*}[lmap inst $tables {[$inst getBBox] xMin}]]
set table_end [tcl::mathfunc::max {*}[lmap inst $tables {[$inst getBBox] xMax}]]
if {$table_start != [$core xMin]} {
  miss "the table row does not start at the west core edge"
}
if {$table_end > $row_start - 2 * round($macro_halo * $dbu)} {
  miss "the table row reaches into the north payload row's keep-out"
}
foreach inst $tables {
  if {[[$inst getBBox] yMin] < $spine_y1} {
    miss "[$inst getName] reaches below the north payload row into the spine"
  }
}

# keep-outs around the macros
puts "check_placement: checking keep-outs"
set halo [expr {round($macro_halo * $dbu)}]
set halo_boxes [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]
}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $halo_boxes {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      miss "[$inst getName] lies within the keep-out of $name"
      break
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $halo_boxes {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      miss "row [$row getName] runs into the keep-out of $name"
      break
    }
  }
}

# reserved M7 tracks
# Every fourth track from the first of the M7 grid carries an obstruction over
# the whole die, and no supply shape or pin on M7 comes within spacing of it.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_pitch
set m7_half [expr {[$m7 getWidth] / 2}]
set m7_clearance [expr {$m7_half + [$m7 getSpacing]}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend blocked [list [$box xMin] [$box xMax]]
  }
}
set reserved 0
for {set track 0} {$track < $m7_count} {incr track $reserved_m7_period} {
  set x [expr {$m7_origin + $track * $m7_pitch}]
  set covered 0
  foreach span $blocked {
    if {[lindex $span 0] <= $x - $m7_half && [lindex $span 1] >= $x + $m7_half} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    miss "reserved M7 track at x [um $x] um has no obstruction"
  }
  incr reserved
}
puts "check_placement: $reserved reserved M7 tracks"

# Tell whether an M7 span comes within spacing of a reserved track
proc near_reserved {x0 x1} {
  set period [expr {$::m7_pitch * $::reserved_m7_period}]
  set track [expr {int(floor(double($x0 - $::m7_origin - $::m7_clearance) / $period))}]
  for {} {$::m7_origin + $track * $period < $x1 + $::m7_clearance} {incr track} {
    set x [expr {$::m7_origin + $track * $period}]
    if {$x0 < $x + $::m7_clearance && $x1 > $x - $::m7_clearance} {
      return 1
    }
  }
  return 0
}

# supply shapes
# Rails are followpins on M1 and M2 and straps lie on M9. Between them there
# are only via stacks and the small patches that fill out their pads.
puts "check_placement: checking supply layers and reserved tracks"
set supply_misses 0
set patch_limit [expr {round(0.5 * $dbu)}]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [[$sbox getBlockVia] getTechVia]
          set boxes [[$sbox getBlockVia] getBoxes]
        } else {
          set boxes [$via getBoxes]
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach box $boxes {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"
              && [near_reserved [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]} {
            if {[incr supply_misses] <= 10} {
              miss "a [$net getName] via at ([um $via_x], [um $via_y]) lies on a reserved M7 track"
            }
          }
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set shape [$sbox getWireShapeType]
      if {$layer in $rail_layers && $shape eq "FOLLOWPIN"} {
        continue
      }
      if {$layer eq [lindex $supply_layers end] && $shape eq "STRIPE"} {
        continue
      }
      if {$shape eq "DRCFILL" && [$sbox getDX] <= $patch_limit && [$sbox getDY] <= $patch_limit} {
        if {$layer eq "M7" && [near_reserved [$sbox xMin] [$sbox xMax]]} {
          if {[incr supply_misses] <= 10} {
            miss "a [$net getName] pad patch at ([um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]], [um [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]) lies on a reserved M7 track"
          }
        }
        continue
      }
      if {[incr supply_misses] <= 10} {
        miss "a [$net getName] $shape on $layer, where only M1 and M2 rails and M8 and M9 straps may be"
      }
    }
  }
}
if {$supply_misses > 10} {
  miss "[expr {$supply_misses - 10}] more supply shapes on wrong layers or reserved tracks"
}

# routing layer settings
puts "check_placement: checking the routing layer settings"
if {$signal_layers ne {M1 M7} || [lindex $route_layers end] ne "M7"} {
  miss "signals are set to $signal_layers and routed on $route_layers, not M1 to M7"
}
if {$supply_layers ne {M8 M9}} {
  miss "supply straps are set to $supply_layers, not M8 and M9"
}
foreach layer $clock_trunk_layers {
  if {$layer ni {M6 M7}} {
    miss "clock trunks are set to $clock_trunk_layers, not M6 and M7"
  }
}

# pin sides
puts "check_placement: checking pins"
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set south_macros [lmap inst $south {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]
set side_of [dict create]
foreach pattern [concat $ingress_ports $status_ports] { dict set side_of $pattern west }
foreach pattern $dma_ports { dict set side_of $pattern east }
foreach pattern [concat $south_ports $clock_ports $reset_ports] { dict set side_of $pattern south }
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layers ne [lindex $supply_layers end]} {
      miss "supply pin $name is on $layers, not [lindex $supply_layers end]"
    }
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    miss "port $name is not placed"
    continue
  }
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  set wanted ""
  dict for {pattern edge} $side_of {
    if {[string match $pattern $name]} {
      set wanted $edge
    }
  }
  if {$wanted eq ""} {
    miss "port $name has no edge in the floorplan"
    continue
  }
  if {$side ne $wanted} {
    miss "port $name is on the [expr {$side eq "" ? "inside" : $side}] edge, not the $wanted edge"
    continue
  }
  if {$name in $clock_ports} {
    set pin_layer $clock_pin_layer
  } elseif {$side eq "south"} {
    set pin_layer $pin_layer_south
  } else {
    set pin_layer $pin_layer_west_east
  }
  if {$layers ne $pin_layer} {
    miss "port $name is on $layers, not $pin_layer"
  }
  if {"M7" in $layers && [near_reserved [$box xMin] [$box xMax]]} {
    miss "port $name lies on a reserved M7 track"
  }
  if {$name in [concat $clock_ports $reset_ports]} {
    set distance [um [expr {abs([$box xCenter] - $centre_x)}]]
    if {$distance > $south_centre_reach} {
      miss "port $name is $distance um from the south centre, over $south_centre_reach um"
    }
  } elseif {$side eq "south"} {
    foreach span $south_macros {
      if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
        miss "port $name lies under a payload macro"
      }
    }
  }
}

# padding
# Every cell that the padding rule names keeps at least one empty site on
# each side within its row.
puts "check_placement: checking padding"
set padded [padded_masters]
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
set by_row [dict create]
foreach inst $cells {
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName] [$inst getName]]
}
set padding_misses 0
dict for {y row_cells} $by_row {
  set row_cells [lsort -integer -index 0 $row_cells]
  for {set index 1} {$index < [llength $row_cells]} {incr index} {
    lassign [lindex $row_cells [expr {$index - 1}]] - left_x1 left_master left_name
    lassign [lindex $row_cells $index] right_x0 - right_master right_name
    set gap [expr {$right_x0 - $left_x1}]
    if {$gap < $padding_sites * $site_width && ($left_master in $padded || $right_master in $padded)} {
      if {[incr padding_misses] <= 10} {
        miss "$left_name and $right_name are [um $gap] um apart, inside the padding"
      }
    }
  }
}
if {$padding_misses > 10} {
  miss "[expr {$padding_misses - 10}] more pairs of cells inside the padding"
}

# scan chains
set check_name check_placement
source $project_dir/scripts/scan_chains.tcl

# verdict
if {$failures > 0} {
  puts "check_placement: FAIL, $failures misses in $def_file"
  exit 1
}
puts "check_placement: PASS $def_file"
exit 0
