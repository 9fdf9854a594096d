# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]

# core chains and the APB chain
set core_chains 15
set apb_chain 15

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc is_unconnected {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Follow a clock net up through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
}

# collect the scan flops by clock
set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set root [clock_root $clock_net]
  if {$root ni {clk pclk}} {
    error "scan_stitch: the clock of [$inst getName] does not come from clk or pclk"
  }
  lappend flops($root) $inst
}
puts "scan_stitch: [llength $flops(clk)] clk flops, [llength $flops(pclk)] pclk flops"
if {[llength $flops(clk)] < $core_chains || [llength $flops(pclk)] == 0} {
  error "scan_stitch: too few scan flops for the chains"
}

# pair each synchronizer first stage with its second stage
# The second stage follows its first stage in the chain, so the first stage
# drives only its own second stage and never ends a chain. Both are found by
# the register names of rbm_sync.
set synchronizers 0
foreach domain {clk pclk} {
  foreach inst $flops($domain) { set by_name([$inst getName]) $inst }
}
foreach domain {clk pclk} {
  set units($domain) {}
  set seconds {}
  foreach inst $flops($domain) {
    set name [$inst getName]
    if {[regexp {^(.*)\.first_stage(.*)$} $name -> prefix suffix]} {
      set second "$prefix.second_stage$suffix"
      if {![info exists by_name($second)] || $by_name($second) ni $flops($domain)} {
        error "scan_stitch: $name has no second stage $second in its clock domain"
      }
      lappend units($domain) [list $inst $by_name($second)]
      lappend seconds $second
      incr synchronizers
    }
  }
  foreach inst $flops($domain) {
    set name [$inst getName]
    if {[regexp {\.first_stage} $name] || $name in $seconds} continue
    lappend units($domain) [list $inst]
  }
}
puts "scan_stitch: $synchronizers synchronizer first stages kept beside their second stages"
if {$synchronizers == 0} {
  error "scan_stitch: no rbm_sync register found, so first stages can't be kept off chain ends"
}

proc unit_x {unit} { return [[[lindex $unit 0] getBBox] xCenter] }
proc unit_y {unit} { return [[[lindex $unit 0] getBBox] yCenter] }

# Order a strip of units up its west half and down its east half, so that
# both ends of the chain lie at the south edge, where the scan ports are.
proc strip_order {units} {
  set by_x [lsort -command {apply {{a b} { expr {[unit_x $a] - [unit_x $b]} }}} $units]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set up [lsort -command {apply {{a b} { expr {[unit_y $a] - [unit_y $b]} }}} $west]
  set down [lsort -decreasing -command {apply {{a b} { expr {[unit_y $a] - [unit_y $b]} }}} $east]
  set order {}
  foreach unit [concat $up $down] { lappend order {*}$unit }
  return $order
}

# cut the core flops into strips of equal count, west to east
set ordered [lsort -command {apply {{a b} { expr {[unit_x $a] - [unit_x $b]} }}} $units(clk)]
set total [llength $flops(clk)]
for {set k 0} {$k < $core_chains} {incr k} { set strip($k) {} }
set before 0
foreach unit $ordered {
  set k [expr {$before * $core_chains / $total}]
  lappend strip($k) $unit
  incr before [llength $unit]
}

# match the strips to the scan_in ports in west to east order
set ports {}
for {set k 0} {$k < $core_chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  set x $k
  if {$bterm ne "NULL" && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
    set x [[$bterm getBBox] xCenter]
  }
  lappend ports [list $k $x]
}
set port_order [lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }]
for {set j 0} {$j < $core_chains} {incr j} {
  set chain([lindex $port_order $j]) [strip_order $strip($j)]
}
set chain($apb_chain) [strip_order $units(pclk)]

# stitch each chain from scan_in to scan_out
set scan_en [port_net $block scan_en]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set linked 0
for {set k 0} {$k <= $apb_chain} {incr k} {
  set flops_in_chain $chain($k)
  set last [lindex $flops_in_chain end]
  if {[regexp {\.first_stage} [$last getName]]} {
    error "scan_stitch: chain $k ends on the synchronizer first stage [$last getName]"
  }

  # link the flops
  set net [port_net $block "scan_in\[$k\]"]
  set position 0
  foreach inst $flops_in_chain {
    connect_pin $inst SI $net
    connect_pin $inst SE $scan_en
    set net [output_net $block $inst QN "scan_chain_${k}_$position"]
    incr position
    incr linked
  }

  # remove the constant that the RTL put on scan_out
  set out_net [port_net $block "scan_out\[$k\]"]
  set driver [driver_of $out_net]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $master]} {
      error "scan_stitch: scan_out\[$k\] is driven by a $master, not by a constant"
    }
    $driver disconnect
    set next "NULL"
    if {![string match TIE* $master]} {
      set input_net [[$inst findITerm A] getNet]
      [$inst findITerm A] disconnect
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
        set next [driver_of $input_net]
      }
    }
    if {[is_unconnected $inst]} {
      odb::dbInst_destroy $inst
    }
    set driver $next
  }

  # buffer the last flop onto scan_out
  set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm Y] connect $out_net
  $port_buffer setLocation {*}[$last getLocation]
  $port_buffer setPlacementStatus PLACED

  puts "scan_stitch: chain $k has [llength $flops_in_chain] flops"
}
puts "scan_stitch: $linked flops in [expr {$apb_chain + 1}] chains"
