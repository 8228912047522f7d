# Cringle-SM sign-off configuration, release 1.1
# Release 1.1 is an engineering change on the routed layout of release 1.0
# (signoff/cringle_sm.toml), so the final layout is compared with that start. Its RTL
# and bench are release 1.0's with eco/release_1_1.patch applied, in build/src_1_1.

include = ["signoff/cringle_sm.limits.toml", "signoff/cringle_sm.common.toml"]
design = "design_1_1.json"
patience = 3

# Modes, with release 1.x's constraints
[[mode]]
name = "func"
sdc = ["constraints/cringle_sm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cringle_sm_shift.sdc"]

[files]
synth = "build/synth_1_1/cringle_sm.v"
def = "build/eco_1_1/final.def"
gds = "build/eco_1_1/final.gds"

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

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.core_ready", "u_ring.status"]
reason = "handshake request and acknowledge, the core's reset state and the sticky status flags: levels held for many periods of the receiving clock, each through a two-flop bit_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held", "u_ring.held_clear_status"]
reason = "held and held_clear_status stay unchanged while the request or its synchronized acknowledge is high (held_clear_status falls with the request), and the core loads them only in the first cycle of the synchronized request; held by the register ring's assertions in every testbench run"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset_synchronizer in its own clock domain"
