# Cringle-SM sign-off configuration, release 2.1 (the 90 MHz grade's power recovery)
# Release 2.1 is a new layout of release 2.0's function at core_clk 11.111 ns. Its RTL
# is release 2.0's with eco/release_2_1.patch applied, in build/src_2_1; the patch adds
# clock gates and their assertions alone, so the bench is release 2.0's as released.

include = ["signoff/cringle_sm_90_lp.limits.toml", "signoff/cringle_sm.common.toml"]
design = "design_2_1.json"
patience = 3

# Modes, with the 90 MHz grade's functional constraints; scan shift is release 1.x's
[[mode]]
name = "func"
sdc = ["constraints/cringle_sm_90_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cringle_sm_shift.sdc"]

[files]
synth = "build/synth_2_1/cringle_sm.v"
def = "build/flow_2_1/final.def"
gds = "build/flow_2_1/final.gds"

# Benches beyond the locked one
# The locked bench's handshake and reset runs again at core periods that do not divide
# the ring's 100 ns, so that the ring edges walk through the core period in both
# directions, and a bench of phases that places ring edges anywhere in the core period
# and checks each window of the specification. The random run's fifth seed reaches an
# odd cell's occlusion sum that the locked bench's two seeds leave untested.
[[extra_bench]]
top = "cringle_sm_tb"
files = ["build/src_2_1/tb/cringle_sm_bench_pkg.sv", "build/src_2_1/tb/cringle_sm_tb.sv"]
plusargs = [
  "+test=config +period_ns=11.05",
  "+test=resets +period_ns=11.05",
  "+test=config +period_ns=11.17",
  "+test=resets +period_ns=11.17",
  "+test=random +seed=5",
]

# Directed cases for the odd band cells' cross compares: a tie in slots 22 to 24 that
# pair 11's fault breaks
[[extra_bench]]
top = "cringle_sm_tb"
files = ["build/src_2_1/tb/cringle_sm_bench_pkg.sv", "build/src_2_1/tb/cringle_sm_tb.sv"]
plusargs = ["+test=cases +cases=tests/cases/odd_cross"]

[[extra_bench]]
top = "ring_phase_tb"
files = ["tests/bench/ring_phase_tb.sv"]
plusargs = ["+window=all", "+window=all +period_ns=11.05"]

# Release 2.0's abstract, held against its final layout
[frozen]
start = "build/flow_2_0/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.1 takes release 2.0's place in the chip, so its outline, pins and pin order are release 2.0's; cells, wires and the base layers are new"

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
