# Scan chain order by clock leaf

# Each chain keeps its flops and its ends, but is stitched again once the
# tree is built, so that the flops of one leaf net follow each other. A link
# between two leaves sees their skew at FF and needs hold buffers, and the
# placement order crossed leaves at nearly every link.
set block [ord::get_db_block]
set chains 16

# Tell whether a cell only passes a scan link along
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Find the scan input that a net reaches through repeaters, with the repeaters
proc next_scan_input {net} {
  set repeaters {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set reached {}
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
          lappend reached [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          set repeater [$iterm getInst]
          foreach output [$repeater getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
              lappend repeaters $repeater
            }
          }
        }
      }
    }
    if {[llength $reached] > 1} {
      error "scan_restitch: [$net getName] reaches [llength $reached] scan inputs"
    }
    if {[llength $reached] == 1} {
      return [list [lindex $reached 0] $repeaters]
    }
    set frontier $following
  }
  return [list NULL $repeaters]
}

# Find the pin or port where the scan path to a scan_out port can be moved
# to another flop: walk back from the port through repeaters that drive
# nothing else, and return the input pin of the last such repeater, or the
# port itself when a flop drives it directly
proc scan_out_sink {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_restitch: no net on $port_name"
  }
  set net [$bterm getNet]
  set sink $bterm
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan_restitch: nothing drives the scan path to $port_name"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $sink
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads != 1} {
      return $sink
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set sink $iterm
        set net [$iterm getNet]
      }
    }
  }
}

# Find the net of a flop's clock pin
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_restitch: [$inst getName] has no clock"
  }
  return [$net getName]
}

set moved 0
set removed 0
for {set k 0} {$k < $chains} {incr k} {
  # trace the chain from its scan input port
  set in_bterm [$block findBTerm "scan_in\[$k\]"]
  if {$in_bterm eq "NULL"} {
    error "scan_restitch: chain $k has no scan_in port"
  }
  set first_net [$in_bterm getNet]
  lassign [next_scan_input $first_net] flop repeaters
  if {$flop eq "NULL"} {
    error "scan_restitch: scan_in\[$k\] reaches no scan flop"
  }
  set first_si_net [[$flop findITerm SI] getNet]
  set order {}
  set link_repeaters {}
  while {$flop ne "NULL"} {
    if {$flop in $order} {
      error "scan_restitch: chain $k loops back to [$flop getName]"
    }
    lappend order $flop
    lassign [next_scan_input [[$flop findITerm QN] getNet]] flop repeaters
    lappend link_repeaters {*}$repeaters
  }
  set last [lindex $order end]
  set end_sink [scan_out_sink "scan_out\[$k\]"]
  set end_net [$end_sink getNet]
  if {$end_net ne [[$last findITerm QN] getNet]} {
    set end_driver NULL
    foreach iterm [$end_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set end_driver [$iterm getInst]
      }
    }
    if {$end_driver ne $last && ![is_repeater $end_driver]} {
      error "scan_restitch: scan_out\[$k\] is not reached from [$last getName]"
    }
  }

  # group the flops by leaf, synchronizer pairs as one
  set units {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {[string match *.first_stage* [$inst getName]]} {
      set second [lindex $order [expr {$index + 1}]]
      if {![string match *.second_stage* [$second getName]]} {
        error "scan_restitch: [$inst getName] is not followed by its second stage"
      }
      lappend units [list $inst $second]
      incr index
    } else {
      lappend units [list $inst]
    }
  }
  set leaves {}
  foreach unit $units {
    set leaf [leaf_of [lindex $unit 0]]
    if {![dict exists $leaves $leaf]} {
      dict set leaves $leaf {}
    }
    dict lappend leaves $leaf $unit
  }
  set new_order {}
  dict for {leaf members} $leaves {
    foreach unit $members {
      lappend new_order {*}$unit
    }
  }
  if {[llength $new_order] != [llength $order]} {
    error "scan_restitch: chain $k lost flops in the new order"
  }

  # stitch the new order
  set net $first_si_net
  foreach inst $new_order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
      incr moved
    }
    set net [[$inst findITerm QN] getNet]
  }
  set new_last [lindex $new_order end]
  if {[string match *.first_stage* [$new_last getName]]} {
    error "scan_restitch: chain $k would end on [$new_last getName]"
  }
  if {$new_last ne $last} {
    set end_net [[$new_last findITerm QN] getNet]
    $end_sink disconnect
    $end_sink connect $end_net
  }

  # remove the repeaters that now drive nothing
  set again 1
  while {$again} {
    set again 0
    foreach repeater [lsort -unique $link_repeaters] {
      if {[$repeater isDoNotTouch]} {
        continue
      }
      set loads 0
      foreach output [$repeater getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set output_net [$output getNet]
          set loads [expr {[llength [$output_net getITerms]] - 1 + [llength [$output_net getBTerms]]}]
        }
      }
      if {$loads == 0} {
        set link_repeaters [lsearch -all -inline -not -exact $link_repeaters $repeater]
        foreach iterm [$repeater getITerms] {
          set pin_net [$iterm getNet]
          if {$pin_net ne "NULL"} {
            $iterm disconnect
            if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
              odb::dbNet_destroy $pin_net
            }
          }
        }
        odb::dbInst_destroy $repeater
        incr removed
        set again 1
      }
    }
  }
  puts "scan_restitch: chain $k, [llength $order] flops on [dict size $leaves] leaves"
}
puts "scan_restitch: $moved scan inputs moved, $removed unloaded repeaters removed"
