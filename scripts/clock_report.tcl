# Clock tree report

# limits in ps
set clk_insertion_max {ss 450.0}
set clk_skew_max {ss 60.0 ff 40.0}
set macro_advance_min {ss 70.0 ff 45.0}
set macro_advance_max {ss 160.0 ff 90.0}
set macro_advance_spread_max {ss 20.0 ff 20.0}
set pclk_insertion_max {ss 400.0 ff 400.0}
set pclk_skew_max {ss 60.0 ff 60.0}

set script_file [file normalize [info script]]
set project_dir [file dirname [file dirname $script_file]]

# Read a setting from the environment, or take its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print a line of progress
proc say {message} {
  puts "clock_report: $message"
  flush stdout
}

set corners [setting CLOCK_CORNERS {ss ff}]
set modes [setting CLOCK_MODES {func shift}]
set clocks [setting CLOCK_PORTS {clk pclk}]

# The driver runs one openroad session for each corner and mode, as sign-off
# does, because the SDC picks its mode when it is read.
if {![info exists ::env(CLOCK_SESSION)]} {
  if {![info exists ::env(CLOCK_DEF)]} {
    say "error, set CLOCK_DEF to the routed DEF, and CLOCK_SPEF_SS and CLOCK_SPEF_FF to its parasitics"
    puts "CLOCK_REPORT FAIL error"
    exit 1
  }
  set results {}
  set failed 0
  foreach corner $corners {
    foreach mode $modes {
      set ::env(CLOCK_SESSION) "$corner $mode"
      say "$corner $mode: starting a session"
      set result ""
      set pipe [open "|openroad -exit -no_init -threads [setting CLOCK_THREADS 4] $script_file 2>@1" r]
      while {[gets $pipe line] >= 0} {
        if {[string match "clock_report:*" $line] || [regexp {^(\[ERROR|Error)} $line]} {
          puts $line
          flush stdout
        }
        if {[regexp {^clock_report: RESULT (.*)$} $line -> fields]} {
          set result $fields
        }
      }
      set status [catch {close $pipe} message]
      if {$result eq ""} {
        if {$status} {
          say "$corner $mode: the session failed ([lindex [split $message \n] end])"
        }
        say "$corner $mode: no result, so this corner and mode fail"
        set result [list $corner $mode FAIL]
      }
      lappend results $result
      if {[lindex $result 2] ne "PASS"} {
        set failed 1
      }
    }
  }
  unset ::env(CLOCK_SESSION)

  # summary table
  say ""
  say "figures in ps: insertion delay, skew, macro advance and its spread, largest slew in the tree"
  say [format "%-6s %-6s %-5s %-6s %8s %8s %6s %7s %7s %6s %7s" \
    corner mode clock result ins_min ins_max skew adv_min adv_max spread slew]
  foreach result $results {
    lassign $result corner mode verdict figures
    if {$figures eq ""} {
      say [format "%-6s %-6s %s" $corner $mode "did not run"]
      continue
    }
    foreach {clock values} $figures {
      say [format "%-6s %-6s %-5s %-6s %8s %8s %6s %7s %7s %6s %7s" $corner $mode $clock {*}$values]
    }
  }
  set summary [join [lmap result $results {format "%s_%s=%s" [lindex $result 0] [lindex $result 1] [lindex $result 2]}] " "]
  puts "CLOCK_REPORT [expr {$failed ? "FAIL" : "PASS"}] $summary"
  exit $failed
}

# one corner and mode
lassign $::env(CLOCK_SESSION) corner mode
set label "$corner $mode"
set misses {}

# Note a miss of a limit
proc miss {message} {
  lappend ::misses $message
  say "$::label: miss, $message"
}

# Stop the session with an error
proc give_up {message} {
  say "$::label: error, $message"
  say "RESULT $::corner $::mode FAIL"
  exit 1
}

if {$corner ni {ss ff}} {
  give_up "corner $corner is neither ss nor ff"
}
set def_file [setting CLOCK_DEF ""]
set spef_file [setting CLOCK_SPEF_[string toupper $corner] ""]
set sdc_file [setting CLOCK_SDC $project_dir/constraints/rbm.sdc]
foreach file [list $def_file $sdc_file] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  give_up "cannot read $spef_file"
}

# read the kit views of the corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner_name [string toupper $corner]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt [setting CLOCK_VTS {L SL}] {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach vt [setting CLOCK_VTS {L SL}] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_2*.lib*]
    if {[llength $files] != 1} {
      give_up "found [llength $files] $group ${vt}VT libraries for $corner_name"
    }
    read_liberty [lindex $files 0]
  }
}
# The macros have typical views only, so they are read at both corners.
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# read the layout and its parasitics
say "$label: reading $def_file"
if {[catch {read_def $def_file} message]} {
  give_up "read_def failed: $message"
}
if {$spef_file ne ""} {
  say "$label: reading $spef_file"
  if {[catch {read_spef $spef_file} message]} {
    give_up "read_spef failed: $message"
  }
  set parasitics "extracted ([file tail $spef_file])"

  # note the drivers that the SPEF leaves out, so that no clock net goes unannotated
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated [dict create]
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      say "$label: the SPEF leaves $count drivers [expr {[string match *partially* $line] ? "partly " : ""}]unannotated"
    } elseif {[string trim $line] ne ""} {
      dict set unannotated [string trim $line] 1
    }
  }
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}
say "$label: parasitics $parasitics"

# read the constraints of the mode with the tree propagated
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $sdc_file} message]} {
  give_up "read_sdc failed: $message"
}

# free the scan enable in shift
# With SE held at 1 the timer passes no clock edge through a clock gate,
# although the gate is open. The tree's delays do not depend on the enable,
# so it is left free here; sign-off times shift with the constant.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  say "$label: scan_en left free so that clock gates pass the clock"
}

# Sort a master into macro, register, gate, repeater or logic
proc master_kind {master_name} {
  if {[info exists ::kind_of($master_name)]} {
    return $::kind_of($master_name)
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    give_up "no LEF defines $master_name"
  }
  set inputs 0
  set outputs 0
  set clocked 0
  set gclk 0
  foreach mterm [$master getMTerms] {
    set use [$mterm getSigType]
    if {$use in {POWER GROUND}} {
      continue
    }
    if {$use eq "CLOCK"} {
      set clocked 1
    }
    if {[$mterm getName] eq "GCLK"} {
      set gclk 1
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {$clocked} {
    set kind [expr {$gclk ? "gate" : "register"}]
  } elseif {$inputs == 1 && $outputs == 1} {
    set kind repeater
  } else {
    set kind logic
  }
  set ::kind_of($master_name) $kind
  return $kind
}

# Follow a clock from its port through repeaters and clock gates
# Fills tree_pins, register_pins, gate_pins, macro_pins and odd_pins.
proc trace_clock {port} {
  foreach list {tree_pins register_pins gate_pins macro_pins odd_pins} {
    set ::$list {}
  }
  set port_object [get_ports -quiet $port]
  if {[llength $port_object] != 1} {
    give_up "no port $port"
  }
  lappend ::tree_pins $port_object
  set nets [get_nets -quiet $port]
  if {[llength $nets] != 1} {
    give_up "port $port has no net of its own name"
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set kind [master_kind [get_property $cell ref_name]]
      set pin_name [get_property $pin lib_pin_name]
      set clock_pin [expr {$kind eq "macro" || ($kind in {register gate} && $pin_name in {CLK clk})}]
      if {$kind eq "macro"} {
        lappend ::macro_pins $pin
      } elseif {$kind eq "register" && $clock_pin} {
        lappend ::register_pins $pin
      } elseif {$kind eq "gate" && $clock_pin} {
        lappend ::gate_pins $pin
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend ::tree_pins $output
          lappend nets {*}[get_nets -quiet -of_objects $output]
        }
      } elseif {$kind eq "repeater"} {
        lappend ::tree_pins $pin
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend ::tree_pins $output
          lappend nets {*}[get_nets -quiet -of_objects $output]
        }
      } else {
        lappend ::odd_pins $pin
      }
    }
  }
}

# Read the early and late rise arrival at a pin in ps, or nothing where the clock does not arrive
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    return {}
  }
  return [list $early $late]
}

# Note the clock pins that the clock does not reach in this mode
proc unclocked {clock pins} {
  if {[llength $pins] > 0} {
    miss "$clock does not arrive at [llength $pins] clock pins in $::mode, such as [get_full_name [lindex $pins 0]]"
  }
}

# Read a limit of the corner, or an empty string where none applies
proc limit {table} {
  if {[dict exists $table $::corner]} {
    return [dict get $table $::corner]
  }
  return ""
}

# clock path slew limits set in the SDC
# write_sdc gives each limit in one canonical form, whatever the SDC wrote.
close [file tempfile written .sdc]
write_sdc $written
set slew_limits [dict create]
set handle [open $written]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_max_transition\s.*-clock_path\s+([0-9.eE+-]+)\s.*get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
    foreach name $names {
      dict set slew_limits $name $value
    }
  } elseif {[string match "set_max_transition*-clock_path*" $line]} {
    close $handle
    give_up "cannot read the clock path slew limit in: $line"
  }
}
close $handle
file delete $written
if {[dict size $slew_limits] == 0} {
  say "$label: the SDC sets no clock path slew limit"
}

set figures {}
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    give_up "the SDC defines no clock $clock in mode $mode"
  }
  set misses_before [llength $misses]
  trace_clock $clock
  say "$label: $clock reaches [llength $::register_pins] registers, [llength $::gate_pins] clock gates and [llength $::macro_pins] macro clock pins through [expr {[llength $::tree_pins] - 1}] tree pins"
  if {[llength $::odd_pins] > 0} {
    say "$label: note, $clock also reaches [llength $::odd_pins] pins that are no clock pins, such as [get_full_name [lindex $::odd_pins 0]]"
  }
  if {[llength $::register_pins] == 0} {
    give_up "$clock reaches no register"
  }
  if {$spef_file ne ""} {
    foreach pin $::tree_pins {
      if {[dict exists $unannotated [get_full_name $pin]]} {
        give_up "the SPEF has no parasitics for the clock net driven by [get_full_name $pin]"
      }
    }
  }

  # Cross-check the trace against the timer's own list of register clock pins.
  set timer_pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set timer_pins [get_full_name $pin] 1
  }
  set traced [dict create]
  foreach pin [concat $::register_pins $::gate_pins $::macro_pins] {
    dict set traced [get_full_name $pin] 1
  }
  set untraced {}
  foreach name [dict keys $timer_pins] {
    if {![dict exists $traced $name]} {
      lappend untraced $name
    }
  }
  if {[llength $untraced] > 0} {
    give_up "the timer clocks [llength $untraced] register pins that the trace missed, such as [lindex $untraced 0]"
  }

  # insertion and skew over the registers, gated ones included
  set insertion_min 1e9
  set insertion_max -1e9
  set middle_min 1e9
  set middle_max -1e9
  set middle_sum 0.0
  set arrived 0
  set missing {}
  foreach pin $::register_pins {
    set times [arrival $pin]
    if {$times eq ""} {
      lappend missing $pin
      continue
    }
    incr arrived
    lassign $times early late
    set middle [expr {($early + $late) / 2.0}]
    set insertion_min [expr {min($insertion_min, $early)}]
    set insertion_max [expr {max($insertion_max, $late)}]
    set middle_min [expr {min($middle_min, $middle)}]
    set middle_max [expr {max($middle_max, $middle)}]
    set middle_sum [expr {$middle_sum + $middle}]
  }
  unclocked $clock $missing
  if {$arrived == 0} {
    give_up "$clock arrives at no register"
  }
  set skew [expr {$middle_max - $middle_min}]
  set mean [expr {$middle_sum / $arrived}]
  say [format "%s: %s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers" \
    $label $clock $insertion_min $insertion_max $mean $skew $arrived]

  set insertion_limit [limit [set ${clock}_insertion_max]]
  if {$insertion_limit ne "" && $insertion_max > $insertion_limit} {
    miss [format "%s insertion %.1f ps is over %.0f ps" $clock $insertion_max $insertion_limit]
  }
  set skew_limit [limit [set ${clock}_skew_max]]
  if {$skew_limit ne "" && $skew > $skew_limit} {
    miss [format "%s skew %.1f ps is over %.0f ps" $clock $skew $skew_limit]
  }

  # macro advance
  set advance_low -
  set advance_high -
  set spread -
  if {[llength $::macro_pins] > 0} {
    set advances {}
    set missing {}
    foreach pin $::macro_pins {
      set times [arrival $pin]
      if {$times eq ""} {
        lappend missing $pin
        continue
      }
      lassign $times early late
      set advance [expr {$mean - ($early + $late) / 2.0}]
      lappend advances [list $advance [get_full_name $pin]]
    }
    unclocked $clock $missing
    if {[llength $advances] == 0} {
      give_up "$clock arrives at no macro clock pin"
    }
    set advances [lsort -real -index 0 $advances]
    set advance_low [lindex $advances 0 0]
    set advance_high [lindex $advances end 0]
    set spread [expr {$advance_high - $advance_low}]
    say [format "%s: %s macro advance %.1f ps (%s) to %.1f ps (%s), spread %.1f ps over %d macro clock pins" \
      $label $clock $advance_low [lindex $advances 0 1] $advance_high [lindex $advances end 1] $spread [llength $advances]]
    set low_limit [limit $macro_advance_min]
    set high_limit [limit $macro_advance_max]
    set spread_limit [limit $macro_advance_spread_max]
    if {$low_limit ne "" && $advance_low < $low_limit} {
      miss [format "%s macro advance %.1f ps at %s is under %.0f ps" $clock $advance_low [lindex $advances 0 1] $low_limit]
    }
    if {$high_limit ne "" && $advance_high > $high_limit} {
      miss [format "%s macro advance %.1f ps at %s is over %.0f ps" $clock $advance_high [lindex $advances end 1] $high_limit]
    }
    if {$spread_limit ne "" && $spread > $spread_limit} {
      miss [format "%s spread of the macro advance %.1f ps is over %.0f ps" $clock $spread $spread_limit]
    }
    set advance_low [format %.1f $advance_low]
    set advance_high [format %.1f $advance_high]
    set spread [format %.1f $spread]
  } elseif {$clock eq "clk"} {
    miss "clk reaches no macro clock pin"
  }

  # slew at every pin of the tree
  set slew_max 0.0
  set slew_pin ""
  set overs 0
  set slew_limit [expr {[dict exists $slew_limits $clock] ? [dict get $slew_limits $clock] : ""}]
  foreach pin [concat $::tree_pins $::register_pins $::gate_pins $::macro_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      give_up "no slew at [get_full_name $pin]"
    }
    if {$slew > $slew_max} {
      set slew_max $slew
      set slew_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr overs
    }
  }
  say [format "%s: %s largest slew in the tree %.1f ps at %s%s" $label $clock $slew_max $slew_pin \
    [expr {$slew_limit eq "" ? "" : ", limit $slew_limit ps, $overs pins over"}]]
  if {$overs > 0} {
    miss [format "%s has %d clock tree pins over the %s ps slew limit, the worst %.1f ps at %s" \
      $clock $overs $slew_limit $slew_max $slew_pin]
  }

  set clock_verdict [expr {[llength $misses] > $misses_before ? "FAIL" : "PASS"}]
  lappend figures $clock [list $clock_verdict [format %.1f $insertion_min] [format %.1f $insertion_max] \
    [format %.1f $skew] $advance_low $advance_high $spread [format %.1f $slew_max]]
}

set verdict [expr {[llength $misses] > 0 ? "FAIL" : "PASS"}]
say "RESULT $corner $mode $verdict [list $figures]"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
