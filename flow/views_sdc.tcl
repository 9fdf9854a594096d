# Hand-off constraints of one mode

set script_name flow/[file tail [info script]]
source [file join [file dirname [info script]] views_common.tcl]
set mode [flow_setting RBM_VIEWS_MODE func]

# read the routed design at both corners
# The port delays count from the register nearest the mean clock arrival at
# every loaded corner, so both corners and the parasitics are read before the
# constraints.
suppress_message STA 1212
suppress_message STA 1140
define_corners ss ff
foreach lib [concat [corner_libs ss] $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat [corner_libs ff] $macro_libs] {
  read_liberty -corner ff $lib
}
read_db $source_db
read_spef $source_spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
views_say "$mode: worst setup slack at SS [format %.1f [worst_slack -max -corner ss]] ps, hold at FF [format %.1f [worst_slack -min -corner ff]] ps"

# write the constraints as plain numbers and pins
set written $views_dir/rbm_$mode.written.sdc
write_sdc -digits 4 $written
set stream [open $written]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
file delete $written

# Name the driving cell without its library, so any corner can read it
set mode_view $views_dir/rbm_$mode.sdc
set stream [open $mode_view w]
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $stream $line
}
close $stream
stamp_view $mode_view "#" "" "constraints of mode $mode, port delays from the mean clock arrival at SS and FF"
views_say "wrote rbm_$mode.sdc"

# Leave the drivers out of the timing models' constraints
# A driving cell on the clock ports would be counted into every arc of the
# models, so the chip, whose own buffers drive these ports, reads them
# without.
if {$mode eq "func"} {
  set model_view $views_dir/rbm_model.sdc
  set stream [open $model_view w]
  set dropped 0
  foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      continue
    }
    puts $stream $line
  }
  close $stream
  if {$dropped == 0} {
    error "views: the functional constraints set no driving cell, so the mode was not read as expected"
  }
  stamp_view $model_view "#" "" "constraints of the timing models, mode func without the $dropped driving cells"
  views_say "wrote rbm_model.sdc without $dropped driving cells"
}
