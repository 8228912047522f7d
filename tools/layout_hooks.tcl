# Layout tool hooks

# Clock tree options beyond OpenROAD's
# laypnr's builder takes the skew and slew aims as options of its own, and
# copies an integrated clock gate only when asked to.
proc clock_tree_tool_options {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew -clone_clock_gates]
}
