# Parrotlet-RBM probe: global routing with the rail via stacks thinned
#
# Not a stage of the flow. It reads the tree stage's database, keeps in each
# column of M9 lines only RBM_PROBE_KEEP of the lines of each net stacked onto
# each rail (0 keeps them all), and global-routes with the routing stage's
# layer adjustments, writing the congestion report to RBM_PROBE_REPORT. It
# measures how much of the spine's overflow the number of stacks in a column
# causes. The database is not written back.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
set_thread_count $thread_count

# Remove the rail via stacks of all but $keep lines of each net in a column
# Lines closer than 1 um form a column. Rail r of a net keeps the lines
# (r / 2 + k * n / keep) mod n of its n lines in the column, so that the
# stacks that stay are spread over the column's width. Stacks over a macro
# (onto its supply pins) all stay.
proc thin_rail_stacks {keep} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lines {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
          lappend lines [list [$sbox xCenter] $net_name]
        }
      }
    }
  }
  set lines [lsort -integer -index 0 -unique $lines]
  set columns {}
  set column {}
  set last_x ""
  foreach line $lines {
    if {$last_x ne "" && [lindex $line 0] - $last_x > $dbu} {
      lappend columns $column
      set column {}
    }
    lappend column $line
    set last_x [lindex $line 0]
  }
  lappend columns $column
  foreach column $columns {
    foreach net_name {VDD VSS} {
      set xs {}
      foreach line $column {
        if {[lindex $line 1] eq $net_name} {
          lappend xs [lindex $line 0]
        }
      }
      set index 0
      foreach x $xs {
        set place($x) [list $index [llength $xs]]
        incr index
      }
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set removed 0
  set kept 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set doomed {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set x [$sbox xCenter]
        set y [$sbox yCenter]
        if {![info exists place($x)]} {
          continue
        }
        set over_macro 0
        foreach box $macro_boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set over_macro 1
            break
          }
        }
        lassign $place($x) index count
        if {$over_macro || $count <= $keep} {
          incr kept
          continue
        }
        set slot [expr {(int(round(double($y) / $row_height)) / 2) % $count}]
        set wanted {}
        for {set k 0} {$k < $keep} {incr k} {
          lappend wanted [expr {($slot + $k * $count / $keep) % $count}]
        }
        if {$index in $wanted} {
          incr kept
        } else {
          lappend doomed $sbox
        }
      }
      foreach sbox $doomed {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  puts "probe: [llength $columns] columns, $removed rail via boxes removed, $kept kept"
}

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set keep $::env(RBM_PROBE_KEEP)
if {$keep > 0} {
  thin_rail_stacks $keep
}
restrict_clock_trunks
pin_clock_trunks
apply_cell_padding
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(RBM_PROBE_REPORT)
puts "probe: wrote $::env(RBM_PROBE_REPORT)"
