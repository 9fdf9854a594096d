# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
read_db $results_dir/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# find the reset synchronizers
# They stay plain flops, so that their first stage never joins a chain.
# Those inside the registers unit are found by their instance names there.
set excluded {u_core_reset. u_apb_reset.}
set source [open $project_dir/rtl/rbm_apb.sv]
set text [read $source]
close $source
foreach {match name} [regexp -all -inline {\mrbm_reset_sync\s+(\w+)\s*\(} $text] {
  lappend excluded u_apb.$name.
}
puts "scan_swap: excluded instances under [join $excluded {, }]"

proc is_excluded {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

# swap every other flop for its scan twin
# SDFH and SDFL have QN only, like the DFFHQN and DFFLQN they replace, so
# the stored value keeps its polarity and each chain stage inverts.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name]} {
      error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  if {[is_excluded $name $excluded]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: SDF${edge}x${drive}_ASAP7_75t_$vt is not in the loaded LEF"
  }

  # rebuild the instance on the twin, pin by pin
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    set inst [odb::dbInst_create $block $twin $name 0 $module]
  } else {
    set inst [odb::dbInst_create $block $twin $name]
  }
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops, $kept reset synchronizer flops kept"
if {$swapped == 0} {
  error "scan_swap: no flop was swapped"
}

write_db $results_dir/2_scan.odb
puts "scan_swap: wrote $results_dir/2_scan.odb"
