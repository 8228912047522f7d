# Tools and their invocations

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis
# tools/synth.tcl takes its settings from the environment.
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl
SYNTHESIS_VERSION = $(shell $(SYNTHESIS_TOOL) --version)

# Layout: $(call LAYOUT_RUN,script)
# The flow's scripts source LAYOUT_HOOKS for the options that are the tool's own.
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_RUN = env LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) $(1)
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) --version)

# Simulation: $(call SIMULATE,file list,top)
SIMULATE = $(SIMULATOR) sim -f $(1) --top $(2)
SIMULATOR_VERSION = $(shell $(SIMULATOR) --version)

# Equivalence of a netlist with the RTL
EQUIVALENCE_RUN = python3 tools/eqcheck.py

# Equivalence of two RTL releases, through a netlist of the new one proved against both
RTL_EQUIVALENCE_RUN = python3 tools/rtl_equivalence.py
EQUIVALENCE_VERSION = $(shell $(EQUIVALENCE_TOOL) --version)

# Flow log check: unconstrained endpoints and constraints that match nothing
FLOW_LOG_CHECK = python3 tools/check_flow_log.py
