# Cringle-SM sign-off configuration, release 1.1
# Release 1.1 is an engineering change on the routed layout of release 1.0
# (signoff/cringle_sm_1_0.toml), so the final layout is compared with that start.

include = ["signoff/cringle_sm.limits.toml", "signoff/cringle_sm.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth_eco/cringle_sm.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The release 1.0 layout that the change starts from
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# Cells that the change added or removed, named as the check prints them:
# - spare_*: the spare cells; their flip-flops count as clock-tree sinks although
#   their clock is held low
# - u_gate.active_configuration and u_ring.pending, bits 14, 18, 19, 20, 36 and 37:
#   registers whose reset value changed, replaced by the scan cell of the other kind
#   (set for reset, or back) under the name of the new netlist
# - _47552_, _47554_, _47556_, _47587_, _47589_: release 1.0's next-state gates of
#   u_ring.held bits 18, 19, 20, 36 and 37, left without loads by the patch
except = [
  "spare_*",
  "u_gate.active_configuration[14]$_DFF_PP0_", "u_gate.active_configuration[14]$_DFF_PP1_",
  "u_gate.active_configuration[18]$_DFF_PP0_", "u_gate.active_configuration[18]$_DFF_PP1_",
  "u_gate.active_configuration[19]$_DFF_PP0_", "u_gate.active_configuration[19]$_DFF_PP1_",
  "u_gate.active_configuration[20]$_DFF_PP1_", "u_gate.active_configuration[20]$_DFF_PP0_",
  "u_gate.active_configuration[36]$_DFF_PP0_", "u_gate.active_configuration[36]$_DFF_PP1_",
  "u_gate.active_configuration[37]$_DFF_PP1_", "u_gate.active_configuration[37]$_DFF_PP0_",
  "u_ring.pending[14]$_DFF_PP0_", "u_ring.pending[14]$_DFF_PP1_",
  "u_ring.pending[18]$_DFF_PP0_", "u_ring.pending[18]$_DFF_PP1_",
  "u_ring.pending[19]$_DFF_PP0_", "u_ring.pending[19]$_DFF_PP1_",
  "u_ring.pending[20]$_DFF_PP1_", "u_ring.pending[20]$_DFF_PP0_",
  "u_ring.pending[36]$_DFF_PP0_", "u_ring.pending[36]$_DFF_PP1_",
  "u_ring.pending[37]$_DFF_PP1_", "u_ring.pending[37]$_DFF_PP0_",
  "_47552_", "_47554_", "_47556_", "_47587_", "_47589_",
]
reason = "release 1.1 changes three reset values by an engineering change on the release 1.0 layout, and lays down spare cells for the next change; every other cell, pin and clock-tree sink stays as it was"

