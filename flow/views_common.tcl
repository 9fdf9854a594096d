# Hand-off view settings

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# inputs and outputs
set source_db [flow_setting RBM_VIEWS_SOURCE $results_dir/6_final.odb]
set source_spef [flow_setting RBM_VIEWS_SPEF [file rootname $source_db].spef]
set views_dir [flow_setting RBM_VIEWS_DIR [file dirname $results_dir]/views]
set origin [flow_setting RBM_VIEWS_ORIGIN "commit unknown"]
file mkdir $views_dir

# Print a line of progress
proc views_say {message} {
  puts "views: $message"
  flush stdout
}

# Put what made a view and from which commit ahead of its first line
proc stamp_view {path prefix suffix what} {
  set temporary $path.stamp
  set out [open $temporary w]
  puts $out "$prefix rbm $what$suffix"
  puts $out "$prefix made by $::script_name from [file tail $::source_db], $::origin$suffix"
  flush $out
  fconfigure $out -translation binary
  set in [open $path]
  fconfigure $in -translation binary
  fcopy $in $out
  close $in
  close $out
  file rename -force $temporary $path
}

# List the kit's cell views of one corner
proc corner_libs {corner} {
  set name [string toupper $corner]
  set libs {}
  foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${name}_nldm_*.lib*]
    }
    lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${name}_nldm_220123.lib
  }
  return $libs
}
