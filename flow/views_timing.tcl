# Hand-off timing model of one corner

set script_name flow/[file tail [info script]]
source [file join [file dirname [info script]] views_common.tcl]
set corner [flow_setting RBM_VIEWS_CORNER ss]

# read the routed design at this corner alone
# With a second corner loaded, the fast model took the slow clock-to-output
# delays, so every corner gets a session of its own.
suppress_message STA 1212
suppress_message STA 1140
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $source_db
read_spef $source_spef
set ::clock_tree_built 1
read_sdc $views_dir/rbm_model.sdc
views_say "$corner: worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# write the model
set model_view $views_dir/rbm_$corner.lib
write_timing_model -library_name rbm_$corner -cell_name rbm $model_view
stamp_view $model_view "/*" " */" "timing model at [string toupper $corner], mode func, from rbm_model.sdc and [file tail $source_spef]"
views_say "wrote rbm_$corner.lib"

# Split the worst setup slack between the output ports and the other ends
# This timer counts an output delay from the early clock arrival at its
# reference pin, less the common clock path, and OpenSTA from the late one,
# as the sign-off does. The read-back therefore compares the two timers away
# from the output ports. The ports are cut only now, so the model keeps them.
# Each figure is read before the next search, which frees the paths of the last.
proc worst_setup_end {args} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    error "views: no setup path [join $args]"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set output_end [worst_setup_end -to [all_outputs]]
set_false_path -to [all_outputs]
set other_end [worst_setup_end]
views_say [format "%s: worst setup slack at the output ports %.1f ps (%s), at the other ends %.1f ps (%s)" $corner \
  {*}$output_end {*}$other_end]
