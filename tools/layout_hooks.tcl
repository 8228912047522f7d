# Layout tool hooks

# Clock tree options beyond OpenROAD's
# laypnr's builder takes the skew and slew aims as options of its own, and
# copies an integrated clock gate only when asked to.
proc clock_tree_tool_options {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew -clone_clock_gates]
}

# Layers for a set of nets
# laypnr keeps nets to a layer range given per net, which the global and
# detailed routers both follow; OpenROAD sets layers for the whole design only.
proc route_nets_on_layers {nets low high} {
  set_net_routing -layers $low-$high $nets
}

# Detailed-route options for a metal-only change
# laypnr cures antenna violations at the end of detailed routing; with this
# option it uses metal bridges alone and adds no diode, repeater or load gate.
proc metal_only_route_options {} {
  return [list -bridge_antennas]
}

# Setup repair that changes only the cells of failing paths
# laypnr's repair otherwise sizes every cell together for slack and area, paths
# that meet included; this option keeps it to the few cells that a miss needs.
proc few_cell_repair_options {} {
  return [list -few_cells]
}
