# Cringle-SM sign-off configuration, release 1.0
# Release 1.0's RTL is the RTL with CRINGLE_SM_RELEASE_1_0 defined (design_1_0.json).

include = ["signoff/cringle_sm.limits.toml", "signoff/cringle_sm.common.toml"]
design = "design_1_0.json"
patience = 3

[files]
synth = "build/synth/cringle_sm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
