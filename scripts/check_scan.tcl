# Scan check of a layout

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
source $project_dir/flow/rules.tcl
set def_file [flow_setting RBM_SCAN_DEF $results_dir/6_final.def]
set check_name check_scan
set failures 0

# Print a miss and count it
proc miss {message} {
  puts "check_scan: FAIL $message"
  incr ::failures
}

# read the layout
puts "check_scan: reading $def_file"
if {![file exists $def_file]} {
  puts "check_scan: FAIL no layout at $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# list the standard cells
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}

source $project_dir/scripts/scan_chains.tcl

# verdict
puts "check_scan: [llength $scan_flops] scan flops, [dict size $on_chain] on the chains"
if {$failures > 0} {
  puts "check_scan: FAIL, $failures misses in $def_file"
  exit 1
}
puts "check_scan: PASS $def_file"
exit 0
