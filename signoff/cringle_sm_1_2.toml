# Cringle-SM sign-off configuration, release 1.2
# Release 1.2 is a metal-only change on the routed layout of release 1.1
# (signoff/cringle_sm_1_1.toml): spare flip-flops of release 1.1 become the third
# stage of every synchronizer. Its RTL and bench are release 1.0's with
# eco/release_1_1.patch and eco/release_1_2.patch applied, in build/src_1_2.

include = ["signoff/cringle_sm.limits.toml", "signoff/cringle_sm.common.toml"]
design = "design_1_2.json"
patience = 3

# Modes, with release 1.x's constraints
[[mode]]
name = "func"
sdc = ["constraints/cringle_sm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cringle_sm_shift.sdc"]

[files]
synth = "build/synth_1_2/cringle_sm.v"
def = "build/eco_1_2/final.def"
gds = "build/eco_1_2/final.gds"

# The release 1.1 layout that the change starts from
[frozen]
start = "build/eco_1_1/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
# The eight spare flip-flops that became third synchronizer stages are new sinks
# of the clock tree; their clocks were held low by the spare tie cells before.
except = [
  "spare_r03c11_sdfrtp_1_0", "spare_r03c11_sdfstp_1_0", "spare_r04c11_sdfrtp_1_0",
  "spare_r03c10_sdfrtp_1_0", "spare_r02c11_sdfrtp_1_0", "spare_r02c10_sdfrtp_1_0",
  "spare_r05c09_sdfrtp_1_0", "spare_r06c09_sdfrtp_1_0",
]
reason = "release 1.2 adds a third stage to every synchronizer in the metal layers alone: eight spare flip-flops of release 1.1 join the clock tree's leaf nets as new sinks, and no cell, grid wire or upper-layer wire changes"

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.core_ready", "u_ring.status"]
stages = 3
reason = "handshake request and acknowledge, the core's reset state and the sticky status flags: levels held for many periods of the receiving clock, each through a three-flop bit_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held", "u_ring.held_clear_status"]
reason = "held and held_clear_status stay unchanged while the request or its synchronized acknowledge is high (held_clear_status falls with the request), and the core loads them only in the first cycle of the synchronized request, three core cycles after the first synchronizer stage saw the request; held by the register ring's assertions in every testbench run"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
stages = 3
reason = "asserted asynchronously and released through a three-stage reset_synchronizer in its own clock domain"
