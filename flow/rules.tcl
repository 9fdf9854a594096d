# Manufacturability rules

# Block every fourth M7 track, counted from the first track of the M7 grid,
# for the block's own wires and vias
# The grid and the wire width are read from the database, which holds the
# kit's tracks and technology LEF.
proc reserve_m7_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
    error "rules: the M7 track grid is missing or has more than one pattern"
  }
  lassign [$grid getGridPatternX 0] origin count step
  if {$step != [$layer getPitchX] && $step != [$layer getPitch]} {
    error "rules: the M7 track step $step differs from the layer pitch"
  }
  set half [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set reserved 0
  for {set track 0} {$track < $count} {incr track $::reserved_m7_period} {
    set x [expr {$origin + $track * $step}]
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
  }
  puts "rules: reserved $reserved of $count M7 tracks, every $::reserved_m7_period from x [expr {$origin / double([$block getDefUnits])}] um"
  return $reserved
}

# List the masters that get placement padding
# A master qualifies when it has five or more pins that are not supply pins,
# or when it is a scan flop (a clock pin and SI and SE inputs) or a clock gate
# (a clock pin and a GCLK output).
proc padded_masters {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set signal_pins 0
      set names {}
      set clocked 0
      foreach mterm [$master getMTerms] {
        set use [$mterm getSigType]
        if {$use eq "POWER" || $use eq "GROUND"} {
          continue
        }
        incr signal_pins
        lappend names [$mterm getName]
        if {$use eq "CLOCK"} {
          set clocked 1
        }
      }
      set scan_flop [expr {$clocked && "SI" in $names && "SE" in $names}]
      set clock_gate [expr {$clocked && "GCLK" in $names}]
      if {$signal_pins >= $::padding_min_pins || $scan_flop || $clock_gate} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Give every qualifying cell one site of padding on each side
# The placers keep this setting only for the session, so every stage that
# places or legalizes cells calls this first.
proc apply_cell_padding {} {
  set masters [padded_masters]
  if {[llength $masters] == 0} {
    error "rules: no master qualifies for padding, so the libraries are not read"
  }
  set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
  puts "rules: padding of $::padding_sites site on each side for [llength $masters] masters"
  return $masters
}

# Keep clock nets above the leaf buffers on M6 and M7
# The global router gives the clock layers to every clock net that reaches no
# register or macro clock pin, which is the set that the rule names. Leaf nets
# keep the signal layers.
proc restrict_clock_trunks {} {
  set_routing_layers -signal [join $::route_layers -] -clock [join $::clock_trunk_layers -]
  puts "rules: clock nets above the leaf buffers on [join $::clock_trunk_layers { and }]"
}

# List the clock nets above the leaf buffers
# A net that reaches anything but a buffer or an inverter of the tree is a
# leaf net. The walk goes on through clock gates, whose own trees count too.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set queue {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "rules: clock port $port has no net"
    }
    lappend queue [$bterm getNet]
  }
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]} {
        if {[string match ICG* $name]} {
          set leaf 1
        }
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
    lappend queue {*}$next
  }
  return $trunks
}

# Keep the clock nets above the leaf buffers on the clock layers through
# detailed routing
proc pin_clock_trunks {} {
  set trunks [clock_trunk_nets]
  if {[llength $trunks] == 0} {
    error "rules: no clock net above the leaf buffers, so the tree is missing"
  }
  hook_keep_net_layers [join $::clock_trunk_layers -] [lmap net $trunks {$net getName}]
  puts "rules: [llength $trunks] clock nets above the leaf buffers kept on [join $::clock_trunk_layers { and }]"
}
