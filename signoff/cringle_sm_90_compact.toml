# Cringle-SM sign-off configuration, release 3.0 (the compact derivative of the 90 MHz
# low-power grade)
# Release 3.0 is release 2.1's design (RTL as frozen, in build/src_2_1 from the patch
# chain, bench, clocks and budgets) in a die a quarter smaller, with a new floorplan,
# pins, grid and tree. Its bench is release 2.1's as released.

include = ["signoff/cringle_sm_90_compact.limits.toml", "signoff/cringle_sm_compact.common.toml"]
design = "design_3_0.json"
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
def = "build/flow_3_0/final.def"
gds = "build/flow_3_0/final.gds"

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

# Release 2.1's ports, held against its final layout
[frozen]
start = "build/flow_2_1/final.def"
keep = ["pin_order"]
reason = "release 3.0 is release 2.1's design for the chip's next floorplan: the same ports on the same edges in the same order; the outline, the pins' places and shapes, cells, wires and every layer are new by design"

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
