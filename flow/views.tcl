# Parrotlet-RBM hand-off views

set script_name flow/[file tail [info script]]
source [file join [file dirname [info script]] views_common.tcl]

read_db $source_db
set block [ord::get_db_block]
set die [$block getDieArea]
set units [expr {double([$block getDefUnits])}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "views: the die starts at ([$die xMin], [$die yMin]), not at the origin that the abstract assumes"
}
set width [expr {[$die xMax] / $units}]
set height [expr {[$die yMax] / $units}]
views_say "read $source_db, die $width x $height um"

# write the netlists
# The plain netlist leaves out the physical-only cells, like the flow's own.
# The chip's LVS needs the supplies and the tap cells, so its netlist keeps
# every instance.
write_verilog -remove_cells [concat $tap_master FILLER*] $views_dir/rbm.v
stamp_view $views_dir/rbm.v "//" "" "routed netlist without fill and tap cells"
write_verilog $views_dir/rbm_physical.v
stamp_view $views_dir/rbm_physical.v "//" "" "routed netlist with fill and tap cells"
write_verilog -include_pwr_gnd $views_dir/rbm_lvs.v
stamp_view $views_dir/rbm_lvs.v "//" "" "routed netlist with supply connections, for LVS"
views_say "wrote rbm.v, rbm_physical.v and rbm_lvs.v"

# copy the parasitics once for every corner
# ASAP7 has one set of extraction rules, so SS, TT and FF share one SPEF.
set spef_view $views_dir/rbm.spef
file copy -force $source_spef $spef_view
stamp_view $spef_view "//" "" "parasitics of [file tail $source_spef], one extraction that serves SS, TT and FF"
foreach corner {ss tt ff} {
  file delete -force $views_dir/rbm_$corner.spef
  file link -hard $views_dir/rbm_$corner.spef $spef_view
}
views_say "wrote rbm.spef and its links rbm_ss.spef, rbm_tt.spef and rbm_ff.spef"

# write the layout tool's abstract for its pins and its M8 and M9 shapes
set abstract_file $views_dir/rbm_abstract.lef
write_abstract_lef $abstract_file
set stream [open $abstract_file]
set abstract_lines [split [read $stream] "\n"]
close $stream
file delete $abstract_file

# Split the abstract into its head and pins, and the shapes of its obstruction
set head {}
set tool_shapes {}
set pin_shapes {}
set section head
set layer ""
foreach line $abstract_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
    continue
  }
  if {$section eq "obstruction"} {
    if {[regexp {^\s*END\s*$} $line]} {
      set section tail
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      dict lappend tool_shapes $layer [list $x1 $y1 $x2 $y2]
    }
    continue
  }
  if {$section eq "tail"} {
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    dict lappend pin_shapes $layer [list $x1 $y1 $x2 $y2]
  }
  lappend head $line
}
if {$section ne "tail" || ![dict exists $pin_shapes $supply_pin_layer]} {
  error "views: the abstract has no obstruction or no supply pins on $supply_pin_layer"
}

# Mark the clock pins as clocks
set pin_name ""
set marked 0
for {set index 0} {$index < [llength $head]} {incr index} {
  set line [lindex $head $index]
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name]} {
    continue
  }
  if {$pin_name in $clock_ports && [regexp {^(\s*)USE SIGNAL ;} $line -> indent]} {
    lset head $index "${indent}USE CLOCK ;"
    incr marked
  }
}
if {$marked != [llength $clock_ports]} {
  error "views: found $marked of the clock pins [join $clock_ports {, }] in the abstract"
}

# Block M1 to M6 over the whole die
set obstruction {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  dict lappend obstruction $layer [list 0 0 $width $height]
}

# Block M7 between the reserved tracks
# Each gap is the reserved obstruction of the routed database widened by the
# M7 spacing on both sides, so a chip wire on the track keeps its spacing to
# the block's own wires.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_spacing [expr {[$m7 getSpacing] / $units}]
set gaps {}
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  lappend gaps [list [expr {[$box xMin] / $units - $m7_spacing}] [expr {[$box xMax] / $units + $m7_spacing}]]
}
if {[llength $gaps] == 0} {
  error "views: the database holds no reserved M7 tracks"
}
set gaps [lsort -real -index 0 $gaps]
set left 0.0
foreach gap $gaps {
  lassign $gap gap_left gap_right
  if {$gap_left > $left} {
    dict lappend obstruction M7 [list $left 0 $gap_left $height]
  }
  set left [expr {max($left, $gap_right)}]
}
if {$left < $width} {
  dict lappend obstruction M7 [list $left 0 $width $height]
}
views_say "M7 open on [llength $gaps] reserved tracks, blocked in [llength [dict get $obstruction M7]] strips"

# Keep the layout tool's M8 shapes, which are the via stacks under the supply lines
if {![dict exists $tool_shapes M8]} {
  error "views: the abstract has no M8 shapes, so the via stacks are missing"
}
dict set obstruction M8 [dict get $tool_shapes M8]

# Keep the layout tool's M9 shapes that lie outside the supply pins
proc overlaps {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
set supply_shapes [dict get $pin_shapes $supply_pin_layer]
foreach shape [dict get $tool_shapes $supply_pin_layer] {
  set inside 0
  foreach pin $supply_shapes {
    if {[overlaps $shape $pin]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    dict lappend obstruction $supply_pin_layer $shape
  }
}

# write the abstract
set lef_view $views_dir/rbm.lef
set stream [open $lef_view w]
puts $stream [join $head "\n"]
puts $stream "  OBS"
dict for {layer shapes} $obstruction {
  puts $stream "    LAYER $layer ;"
  foreach shape $shapes {
    puts $stream [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$shape]
  }
}
puts $stream "  END"
puts $stream "END rbm"
puts $stream ""
puts $stream "END LIBRARY"
close $stream
stamp_view $lef_view "#" "" "abstract, $width x $height um"
views_say "wrote rbm.lef with obstructions on [join [dict keys $obstruction] {, }]"
