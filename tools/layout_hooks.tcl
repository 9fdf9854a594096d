# Parrotlet-RBM layout tool hooks

# Keep nets on a range of routing layers through the routers and repairs
proc hook_keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Extract the routed wires and hand them to the timer in this session
# A plain extract_parasitics here writes a SPEF but leaves the timer with
# pin loads only, so the flow's last slack once read 85 ps better than the
# sign-off's.
proc hook_time_routed_wires {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
}

# Repair setup, hold, slew and capacitance on the routed wires
# Each round reroutes what it changed, extracts again, and is taken back if
# it loses a check that was met or leaves more router markers.
proc hook_repair_routed {rules setup_margin hold_margin rounds} {
  repair_routed_timing -rounds $rounds -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -allow_connection_faults]
  extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
}
