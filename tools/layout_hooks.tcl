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
