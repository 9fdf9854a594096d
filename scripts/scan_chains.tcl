# Scan chain rules

puts "$check_name: checking scan chains"

# Tell whether a master is a buffer or an inverter
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}]
}

# Tell whether a master is a scan flop
proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# Find the scan inputs and ports that a net reaches through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {$pin eq "SI" && [is_scan_flop [$inst getMaster]]} {
        lappend found $inst
      } elseif {[is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

# Follow a net back through repeaters and clock gates to the port that drives it
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net ""
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT"} {
          set net [$input getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# list the flops
set scan_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    lappend scan_flops $inst
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    if {![string match $unscanned_flop_pattern [$inst getName]]} {
      miss "[$inst getName] is a [$master getName], not a scan flop"
    }
  }
}

# trace each chain from scan_in to scan_out
set chain_count $scan_chains
set on_chain [dict create]
set se_nets [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    miss "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$start getNet]
  set flops {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    set next_flops [lsearch -all -inline -not -glob $loads scan_out*]
    set ports [lsearch -all -inline -glob $loads scan_out*]
    if {[llength $ports] > 0} {
      set end [lindex $ports 0]
    }
    if {[llength $next_flops] == 0} {
      break
    }
    if {[llength $next_flops] > 1} {
      miss "chain $chain forks after [llength $flops] flops, to [join [lmap inst $next_flops {$inst getName}] {, }]"
      break
    }
    set inst [lindex $next_flops 0]
    if {[dict exists $on_chain $inst]} {
      miss "[$inst getName] is on chain $chain and chain [dict get $on_chain $inst]"
      break
    }
    dict set on_chain $inst $chain
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    miss "chain $chain ends at [expr {$end eq "" ? "no port" : $end}], not scan_out\[$chain\]"
  }
  set domains [lsort -unique [lmap inst $flops {source_port [[$inst findITerm CLK] getNet]}]]
  set wanted [expr {$chain == $chain_count - 1 ? "pclk" : "clk"}]
  if {$domains ne $wanted} {
    miss "chain $chain holds flops of [expr {$domains eq "" ? "no clock" : $domains}], not $wanted alone"
  }
  set length($chain) [llength $flops]
  set domain_of($chain) $wanted
  foreach inst $flops {
    set se_net [[$inst findITerm SE] getNet]
    if {$se_net eq "NULL"} {
      miss "[$inst getName] has no scan enable"
    } else {
      dict set se_nets $se_net 1
    }
  }
  puts "$check_name: chain $chain, $wanted, [llength $flops] flops"
}

# every scan flop on one chain, and the chains of a domain balanced
set unchained [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$unchained != 0} {
  miss "$unchained scan flops are on no chain"
}
foreach domain {clk pclk} {
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[info exists length($chain)] && $domain_of($chain) eq $domain} {
      lappend lengths $length($chain)
    }
  }
  if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $chain_balance} {
    miss "the $domain chains range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
}

# scan enables from the scan_en port
foreach se_net [dict keys $se_nets] {
  set port [source_port $se_net]
  if {$port ne "scan_en"} {
    miss "scan enable net [$se_net getName] comes from [expr {$port eq "" ? "logic" : $port}], not scan_en"
  }
}

