# Cringle-SM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

include tools/tools.mk

# Folders and inputs
THREADS ?= 8
BUILD := build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQUIVALENCE_DIR := $(BUILD)/equivalence
EARLY_DIR := $(BUILD)/early
FUNC_SDC := constraints/cringle_sm_func.sdc
SHIFT_SDC := constraints/cringle_sm_shift.sdc
SDC_HELPER := /opt/signoff/sdc.tcl
MARGINS := tech/stage_margins.csv
RTL := $(sort $(wildcard rtl/*.sv))
NETLIST := $(SYNTH_DIR)/cringle_sm.v
BAND ?=

# Stage margin in ns from the stage table: $(call margin,row)
margin = $(or $(shell awk -F, '$$1 == "$(1)" {print $$2}' $(MARGINS)),$(error no margin for $(1) in $(MARGINS)))

# Content stamps
# $(call stamp,files,settings) rewrites the target only when the files' contents or the
# settings change, so that a stage is redone for a new input and not for a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all tech synth synth-eco place route final views eco ci ci-flow ci-flow-log ci-floorplan equivalence early clean FORCE
all: place

# Technology set-up
TECH_FILES := $(addprefix $(TECH_DIR)/,setup.tcl rc.tcl dont_use.txt dont_use_synthesis.txt \
  clock_tree_buffers.txt hold_cells.txt tap_cells.txt filler_cells.txt decap_cells.txt \
  sky130_sram_2kbyte_1rw1r_32x512_8.lef sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)

$(TECH_DIR)/tech.stamp: FORCE
	$(call stamp,tech/make_setup.py rtl/clock_gate.sv $(shell python3 tech/make_setup.py --list-inputs),$(PDK_ROOT))

$(TECH_DIR)/setup.tcl: $(TECH_DIR)/tech.stamp
	python3 tech/make_setup.py --out $(TECH_DIR)

tech: $(TECH_DIR)/setup.tcl

# Synthesis
# Release 1.1 is an ECO on the layout of release 1.0. The layout's start is release
# 1.0's netlist, synthesized from the same RTL with RELEASE_1_0_DEFINES, which select
# release 1.0's reset configuration; the ECO takes the netlist of the RTL as it stands.
RELEASE_1_0_DEFINES := CRINGLE_SM_RELEASE_1_0
ECO_SYNTH_DIR := $(BUILD)/synth_eco
ECO_NETLIST := $(ECO_SYNTH_DIR)/cringle_sm.v

# $(call synthesis,folder,defines)
define synthesis
$(1)/synth.stamp: $(TECH_DIR)/setup.tcl FORCE
	$$(call stamp,$(RTL) tools/synth.tcl $(FUNC_SDC) $(SDC_HELPER) $(TECH_FILES),margin=$$(call margin,synthesis) band=$(BAND) defines=$(2) $$(SYNTHESIS_VERSION))

$(1)/cringle_sm.v: $(1)/synth.stamp
	@echo "synth: margin $$(call margin,synthesis) ns, $(THREADS) threads, defines $(or $(2),none)"
	env TECH_DIR=$(TECH_DIR) SYNTH_DIR=$(1) SDC=$(FUNC_SDC) RTL_FILES="$(RTL)" BAND=$(BAND) \
	  RTL_DEFINES="$(2)" STAGE_MARGIN_NS=$$(call margin,synthesis) THREADS=$(THREADS) \
	  $$(SYNTHESIZE) 2>&1 | tee $(1)/synth.log | grep -E '^synth:|FLOW-04|ERROR'
	test -s $$@
	@cat $(1)/cell_count.txt
endef

$(eval $(call synthesis,$(SYNTH_DIR),$(RELEASE_1_0_DEFINES)))
$(eval $(call synthesis,$(ECO_SYNTH_DIR),))

synth: $(NETLIST)

synth-eco: $(ECO_NETLIST)

# Layout stages
# Each stage script runs from the repository's root and saves $(FLOW_DIR)/STAGE.odb.
FLOW_SCRIPTS := flow
LAYOUT_STAGES := floorplan power_grid scan_swap global_place scan_stitch detail_place
ROUTE_STAGES := clock_tree global_route detailed_route
ROUTE_SHARED := $(FLOW_SCRIPTS)/route_common.tcl $(FLOW_SCRIPTS)/antenna_check.tcl scripts/check_sram_clock_order.py
FINAL_SCRIPTS := $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/stream_gds.py
FLOW_SHARED := $(filter-out $(foreach stage,$(LAYOUT_STAGES) $(ROUTE_STAGES) export eco views,$(FLOW_SCRIPTS)/$(stage).tcl) \
  $(ROUTE_SHARED) $(FINAL_SCRIPTS), $(sort $(wildcard $(FLOW_SCRIPTS)/*.tcl $(FLOW_SCRIPTS)/*.py $(FLOW_SCRIPTS)/*.csv))) \
  $(LAYOUT_HOOKS)

# $(call run_layout,stage,margin row,script)
define run_layout
	@echo "flow: $(1), margin $(call margin,$(2)) ns, $(THREADS) threads"
	env FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) \
	  STAGE=$(1) STAGE_MARGIN_NS=$(call margin,$(2)) THREADS=$(THREADS) \
	  $(call LAYOUT_RUN,$(3)) > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/$(1).log; echo "flow: $(1) failed, see $(FLOW_DIR)/$(1).log"; exit 1; }
	@grep -E '^$(1): ' $(FLOW_DIR)/$(1).log || true
endef

# $(call layout_stage,stage,previous output,margin row)
define layout_stage
$(FLOW_DIR)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(FLOW_SCRIPTS)/$(1).tcl $(FLOW_SHARED) $(2) $(FUNC_SDC) $(SDC_HELPER) $(TECH_FILES),margin=$$(call margin,$(3)) $$(LAYOUT_VERSION))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$$(call run_layout,$(1),$(3),$(FLOW_SCRIPTS)/$(1).tcl)
	test -s $$@
endef

$(eval $(call layout_stage,floorplan,$(NETLIST),placement))
$(eval $(call layout_stage,power_grid,$(FLOW_DIR)/floorplan.odb,placement))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/power_grid.odb,placement))
$(eval $(call layout_stage,global_place,$(FLOW_DIR)/scan_swap.odb,placement))
$(eval $(call layout_stage,scan_stitch,$(FLOW_DIR)/global_place.odb,placement))
$(eval $(call layout_stage,detail_place,$(FLOW_DIR)/scan_stitch.odb,placement))

place: $(FLOW_DIR)/detail_place.odb

# Clock tree and routing stages
# These time both corners, and each checks the SRAM clock order on its own report.
# $(call route_stage,stage,previous stage,margin row)
define route_stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_DIR)/$(2).odb FORCE
	$$(call stamp,$(FLOW_SCRIPTS)/$(1).tcl $(FLOW_SHARED) $(ROUTE_SHARED) $(FLOW_DIR)/$(2).odb $(FUNC_SDC) $(SDC_HELPER) $(TECH_FILES),margin=$$(call margin,$(3)) $$(LAYOUT_VERSION))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$$(call run_layout,$(1),$(3),$(FLOW_SCRIPTS)/$(1).tcl)
	python3 scripts/check_sram_clock_order.py $(FLOW_DIR)/reports/$(1)_sram_clock.rpt
	test -s $$@
endef

$(eval $(call route_stage,clock_tree,detail_place,clock_tree))
$(eval $(call route_stage,global_route,clock_tree,global_route))
$(eval $(call route_stage,detailed_route,global_route,detailed_route))

route: $(FLOW_DIR)/detailed_route.odb

# Routed-timing ECO, run only when the routed layout misses timing or a limit
$(eval $(call route_stage,eco,detailed_route,detailed_route))

eco: $(FLOW_DIR)/eco.odb

# Final layout: database, DEF, netlist, SPEF for each corner, GDS and picture
# FINAL_FROM is the stage that it takes: detailed_route, or eco after an ECO.
FINAL_FROM ?= detailed_route
FINAL_FILES := $(addprefix $(FLOW_DIR)/,final.odb final.gds cringle_sm_final.v \
  final_slow.spef final_typical.spef final_fast.spef reports/final.png)

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/$(FINAL_FROM).odb FORCE
	$(call stamp,$(FINAL_SCRIPTS) $(FLOW_SHARED) $(ROUTE_SHARED) $(FLOW_DIR)/$(FINAL_FROM).odb $(FUNC_SDC) $(SDC_HELPER) $(TECH_FILES),from=$(FINAL_FROM) $(LAYOUT_VERSION))

$(FLOW_DIR)/final.def: export FINAL_STAGE = $(FINAL_FROM)
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.stamp
	$(call run_layout,final,signoff,$(FLOW_SCRIPTS)/final.tcl)
	python3 scripts/check_sram_clock_order.py $(FLOW_DIR)/reports/final_sram_clock.rpt
	for file in $(FINAL_FILES); do test -s $$file || { echo "final: $$file is missing"; exit 1; }; done
	test -s $@

final: $(FLOW_DIR)/final.def

# Release 1.1 engineering change
# The change starts from release 1.0's final layout. The registers whose next state
# differs between its netlist and the current RTL's are found, their cones are copied
# into the layout, spare cells are laid down, and only the nets whose pins changed are
# routed again.
ECO_DIR := $(BUILD)/eco
ECO_SCRIPTS := flow/eco
ECO_SHARED := $(ECO_SCRIPTS)/eco_common.tcl $(FLOW_SHARED) $(ROUTE_SHARED)
ECO_PATCH := $(ECO_DIR)/changes.tcl

$(ECO_PATCH): $(NETLIST) $(ECO_NETLIST) scripts/eco_changes.py $(TECH_DIR)/setup.tcl $(FLOW_DIR)/final.def
	@mkdir -p $(ECO_DIR)/reports
	sha256sum -c runs/release_1_0.sha256
	python3 scripts/eco_changes.py --old $(FLOW_DIR)/cringle_sm_final.v --new $(ECO_NETLIST) --tech $(TECH_DIR) \
	  --out $@ --report $(ECO_DIR)/reports/changes.rpt --self-test

# $(call eco_stage,stage,inputs)
define eco_stage
$(ECO_DIR)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(ECO_SCRIPTS)/$(1).tcl $(ECO_SHARED) $(2) $(FUNC_SDC) $(SDC_HELPER) $(TECH_FILES),margin=$$(call margin,detailed_route) $$(LAYOUT_VERSION))

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).stamp
	@mkdir -p $(ECO_DIR)/reports
	@echo "eco: $(1), margin $$(call margin,detailed_route) ns, $(THREADS) threads"
	env FLOW_DIR=$(ECO_DIR) TECH_DIR=$(TECH_DIR) SDC=$(FUNC_SDC) ECO_START_DB=$(FLOW_DIR)/final.odb \
	  ECO_PATCH=$(ECO_PATCH) STAGE=$(1) STAGE_MARGIN_NS=$$(call margin,detailed_route) THREADS=$(THREADS) \
	  $$(call LAYOUT_RUN,$(ECO_SCRIPTS)/$(1).tcl) > $(ECO_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/$(1).log; echo "eco: $(1) failed, see $(ECO_DIR)/$(1).log"; exit 1; }
	@grep -E '^$(1): ' $(ECO_DIR)/$(1).log || true
	test -s $$@
endef

$(eval $(call eco_stage,patch,$(FLOW_DIR)/final.def $(ECO_PATCH)))
$(eval $(call eco_stage,spares,$(ECO_DIR)/patch.odb))
$(eval $(call eco_stage,route,$(ECO_DIR)/spares.odb))

.PHONY: eco-patch eco-spares eco-route eco-final
eco-patch: $(ECO_DIR)/patch.odb
eco-spares: $(ECO_DIR)/spares.odb
eco-route: $(ECO_DIR)/route.odb

# Final layout of release 1.1, written as release 1.0's is
ECO_FINAL_FILES := $(addprefix $(ECO_DIR)/,final.odb final.gds cringle_sm_final.v \
  final_slow.spef final_typical.spef final_fast.spef reports/final.png)

$(ECO_DIR)/final.stamp: $(ECO_DIR)/route.odb FORCE
	$(call stamp,$(FINAL_SCRIPTS) $(FLOW_SHARED) $(ROUTE_SHARED) $(ECO_DIR)/route.odb $(FUNC_SDC) $(SDC_HELPER) $(TECH_FILES),from=route $(LAYOUT_VERSION))

$(ECO_DIR)/final.def: $(ECO_DIR)/final.stamp
	@echo "eco: final, $(THREADS) threads"
	env FLOW_DIR=$(ECO_DIR) TECH_DIR=$(TECH_DIR) NETLIST=$(ECO_NETLIST) SDC=$(FUNC_SDC) FINAL_STAGE=route \
	  STAGE=final STAGE_MARGIN_NS=$(call margin,signoff) THREADS=$(THREADS) \
	  $(call LAYOUT_RUN,$(FLOW_SCRIPTS)/final.tcl) > $(ECO_DIR)/final.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/final.log; echo "eco: final failed, see $(ECO_DIR)/final.log"; exit 1; }
	python3 scripts/check_sram_clock_order.py $(ECO_DIR)/reports/final_sram_clock.rpt
	for file in $(ECO_FINAL_FILES); do test -s $$file || { echo "eco: $$file is missing"; exit 1; }; done
	test -s $@

eco-final: $(ECO_DIR)/final.def

# Start of the change
# The rebuilt release 1.0 netlist and layout must be exactly those of release 1.0,
# whose digests runs/release_1_0.sha256 holds.
.PHONY: start-check
start-check: $(FLOW_DIR)/final.def $(NETLIST)
	test -s $(FLOW_DIR)/cringle_sm_final.v
	sha256sum -c runs/release_1_0.sha256

# Views of release 1.1 against release 1.0's: LEF pins and Liberty arcs
.PHONY: compare-views
compare-views:
	$(MAKE) --no-print-directory views RELEASE=1.0
	$(MAKE) --no-print-directory views RELEASE=1.1
	python3 scripts/compare_releases.py --old $(BUILD)/views_1_0 --new $(BUILD)/views \
	  --report $(BUILD)/views/compare_1_0.rpt

# Spare cells: reach of a metal-only change, coverage of the logic and a picture
SPARE_REACH := $(ECO_DIR)/spare_reach.csv
.PHONY: spare-coverage spare-picture

$(SPARE_REACH): scripts/spare_reach.py tech/rc_fitted.csv $(FUNC_SDC) runs/signoff.csv
	@mkdir -p $(ECO_DIR)/reports
	python3 scripts/spare_reach.py --self-test --csv $@ > $(ECO_DIR)/reports/spare_reach.rpt
	@tail -n 9 $(ECO_DIR)/reports/spare_reach.rpt

spare-coverage: $(ECO_DIR)/final.def $(SPARE_REACH)
	python3 scripts/spare_coverage.py --self-test --def $(ECO_DIR)/final.def --reach $(SPARE_REACH) \
	  --report $(ECO_DIR)/reports/spare_coverage.rpt

spare-picture: $(ECO_DIR)/final.def
	env QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH_DIR) LAYOUT_DEF=$(ECO_DIR)/final.def \
	  LAYOUT_IMAGE=runs/spare_cells.png LAYOUT_IMAGE_WIDTH=800 LAYOUT_HIGHLIGHT='spare_*' \
	  openroad -no_splash -exit flow/layout_image.tcl > $(ECO_DIR)/reports/spare_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/reports/spare_picture.log; exit 1; }
	@grep '^layout_image:' $(ECO_DIR)/reports/spare_picture.log

# Release
# The release whose views are built and signed off: 1.1, the engineering change, or
# 1.0, the layout that it starts from (make signoff RELEASE=1.0)
RELEASE ?= 1.1
ifeq ($(RELEASE),1.0)
RELEASE_DIR := $(FLOW_DIR)
RELEASE_CONFIG := signoff/cringle_sm_1_0.toml
VIEWS_DIR := $(BUILD)/views_1_0
else ifeq ($(RELEASE),1.1)
RELEASE_DIR := $(ECO_DIR)
RELEASE_CONFIG := signoff/cringle_sm.toml
VIEWS_DIR := $(BUILD)/views
else
$(error RELEASE is 1.0 or 1.1)
endif

# Hand-off views
# Each Liberty view comes from a session with its corner alone, so that no other corner
# leaks into its arcs, and from the functional constraints without their driving cells.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cringle_sm_$(corner).lib $(VIEWS_DIR)/cringle_sm_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/cringle_sm_$(mode).sdc) \
  $(VIEWS_DIR)/cringle_sm.lef $(VIEWS_DIR)/cringle_sm.gds $(VIEWS_DIR)/cringle_sm.v

# $(call run_view,view)
define run_view
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $(1)"
	env FLOW_DIR=$(RELEASE_DIR) TECH_DIR=$(TECH_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW=$(1) \
	  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) STAGE_MARGIN_NS=$(call margin,signoff) THREADS=$(THREADS) \
	  $(call LAYOUT_RUN,$(FLOW_SCRIPTS)/views.tcl) > $(VIEWS_DIR)/views_$(1).log 2>&1 \
	  || { tail -n 30 $(VIEWS_DIR)/views_$(1).log; echo "views: $(1) failed, see $(VIEWS_DIR)/views_$(1).log"; exit 1; }
endef

$(VIEWS_DIR)/cringle_sm_%.lib: $(RELEASE_DIR)/final.def $(FLOW_SCRIPTS)/views.tcl $(FUNC_SDC)
	$(call run_view,$*)
	test -s $@

$(VIEWS_DIR)/cringle_sm_%.sdc: $(RELEASE_DIR)/final.def $(FLOW_SCRIPTS)/views.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call run_view,$*)
	test -s $@

$(VIEWS_DIR)/cringle_sm.lef: $(VIEWS_DIR)/cringle_sm_slow.lib
	test -s $@

$(VIEWS_DIR)/cringle_sm_%.spef: $(RELEASE_DIR)/final.def
	cp $(RELEASE_DIR)/final_$*.spef $@

$(VIEWS_DIR)/cringle_sm.gds: $(RELEASE_DIR)/final.def
	cp $(RELEASE_DIR)/final.gds $@

$(VIEWS_DIR)/cringle_sm.v: $(RELEASE_DIR)/final.def
	cp $(RELEASE_DIR)/cringle_sm_final.v $@

# Read-back of the views
# Each view is read again in a fresh session of the layout tool, the ports and supplies of
# the LEF, the Liberty models and the netlist are compared, the GDS is read against the LEF,
# broken copies of the views must fail, and the slow model is compared with the final
# layout's own timing.
VIEW_CHECKS := $(FLOW_SCRIPTS)/views_readback.tcl $(FLOW_SCRIPTS)/views_compare.tcl scripts/check_views.py

$(VIEWS_DIR)/views_readback.rpt: $(VIEW_FILES) $(VIEW_CHECKS)
	@echo "views: read-back"
	env FLOW_DIR=$(RELEASE_DIR) TECH_DIR=$(TECH_DIR) STAGE_MARGIN_NS=$(call margin,signoff) THREADS=$(THREADS) \
	  python3 scripts/check_views.py --views $(VIEWS_DIR) --report $@ --self-test \
	  --readback '$(call LAYOUT_RUN,$(FLOW_SCRIPTS)/views_readback.tcl)' \
	  --compare '$(call LAYOUT_RUN,$(FLOW_SCRIPTS)/views_compare.tcl)' > $(VIEWS_DIR)/views_readback.log 2>&1 \
	  || { grep -E 'FAIL' $(VIEWS_DIR)/views_readback.log; echo "views: read-back failed, see $(VIEWS_DIR)/views_readback.log"; exit 1; }
	@grep -E '^(readback|ports|gds|compare|self-test|views): (PASS|FAIL)' $(VIEWS_DIR)/views_readback.log

views: $(VIEW_FILES) $(VIEWS_DIR)/views_readback.rpt

# Placed layout and stitched netlist for CI
# The export reads the constraints as sign-off does, with no margin and the test
# inputs held, and lists unconstrained endpoints.
PLACED_DEF := $(FLOW_DIR)/cringle_sm_placed.def
STITCHED_NETLIST := $(FLOW_DIR)/cringle_sm_stitched.v
CI_LOGS := $(foreach stage,floorplan power_grid scan_swap global_place scan_stitch export,$(FLOW_DIR)/$(stage).log)

$(FLOW_DIR)/export.stamp: $(FLOW_DIR)/scan_stitch.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS)/export.tcl $(FLOW_SHARED) $(FLOW_DIR)/scan_stitch.odb $(FUNC_SDC) $(SDC_HELPER) $(TECH_FILES),$(LAYOUT_VERSION))

$(PLACED_DEF): $(FLOW_DIR)/export.stamp
	$(call run_layout,export,signoff,$(FLOW_SCRIPTS)/export.tcl)
	test -s $@
	test -s $(STITCHED_NETLIST)

ci-flow: $(PLACED_DEF)

ci-flow-log: $(PLACED_DEF)
	$(FLOW_LOG_CHECK) --report $(FLOW_DIR)/reports/export_check_setup.rpt --final $(FLOW_DIR)/export.log $(CI_LOGS)

ci-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --self-test

# Equivalence of the stitched netlist with the RTL
# The placed layout is release 1.0's, so the RTL is read with release 1.0's defines.
equivalence: $(PLACED_DEF) $(NETLIST)
	$(EQUIVALENCE_RUN) --netlist $(STITCHED_NETLIST) --stages $(SYNTH_DIR)/stages \
	  --tech $(TECH_DIR) --out $(EQUIVALENCE_DIR) --threads $(THREADS) $(if $(BAND),--band $(BAND)) \
	  $(addprefix --define ,$(RELEASE_1_0_DEFINES)) $(RTL)

# Early sign-off on the placed layout, which is release 1.0's
early: $(PLACED_DEF)
	signoff run signoff/cringle_sm_1_0.toml --early $(PLACED_DEF) --out $(EARLY_DIR) -j $(THREADS)

# Continuous integration
ci:
	python3 scripts/run_ci.py

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR) $(EQUIVALENCE_DIR) $(EARLY_DIR)

FORCE:

# Scan shift and reset X checks in the simulator
# Both rerun with bad inputs made on the fly (--self-test), which must fail.
CHECKS_DIR := $(BUILD)/own_checks
SCAN_NETLIST ?= $(STITCHED_NETLIST)
SIMULATE_TEMPLATE = $(call SIMULATE,{files},{top})

.PHONY: scan-check x-check

scan-check: $(PLACED_DEF)
	python3 scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --report $(FLOW_DIR)/reports/scan_chains.rpt \
	  --simulate '$(SIMULATE_TEMPLATE)' --out $(CHECKS_DIR)/scan --self-test

# The placed layout is release 1.0's, so its RTL is simulated with release 1.0's define
X_NETLIST ?= $(STITCHED_NETLIST)
X_DEFINES ?= $(RELEASE_1_0_DEFINES)

x-check: $(PLACED_DEF)
	python3 scripts/reset_x_check.py --netlist $(X_NETLIST) $(addprefix --define ,$(X_DEFINES)) \
	  --simulate '$(SIMULATE_TEMPLATE)' --out $(CHECKS_DIR)/xprop --self-test

# Sign-off
# The whole run of the sign-off command on the final layout, then the project's own
# checks on the same layout. Every step runs even when an earlier one fails, and the
# target fails if any did.
OWN_CHECKS := scan-check-final x-check-final
ifeq ($(RELEASE),1.1)
OWN_CHECKS += start-check spare-coverage
endif

.PHONY: signoff signoff-run scan-check-final x-check-final $(OWN_CHECKS)

signoff: $(RELEASE_DIR)/final.def views
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	echo "signoff: release $(RELEASE), own checks and sign-off command finished with status $$status"; exit $$status

signoff-run: $(RELEASE_DIR)/final.def
	signoff run $(RELEASE_CONFIG) -j $(THREADS) 2>&1 | tee $(BUILD)/signoff_$(RELEASE).log; \
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff_$(RELEASE).log

scan-check-final: $(RELEASE_DIR)/final.def
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(RELEASE_DIR)/cringle_sm_final.v

x-check-final: $(RELEASE_DIR)/final.def
	$(MAKE) --no-print-directory x-check X_NETLIST=$(RELEASE_DIR)/cringle_sm_final.v \
	  X_DEFINES="$(if $(filter 1.0,$(RELEASE)),$(RELEASE_1_0_DEFINES))"

# RC correlation and fit
# Sign-off extracts with OpenRCX in OpenROAD, which reads the kit's rules as the
# layout tool's own extraction does not, so the fit and the correlation take
# OpenRCX's extraction of the final DEF.
RC_DIR := $(BUILD)/rc_correlation
RC_RULES_slow := max
RC_RULES_fast := min
RC_CORNERS := slow fast
EXTRACT_RUN = openroad -no_init -no_splash -exit -threads $(THREADS) $(1)
RC_EXTRACTION := $(foreach corner,$(RC_CORNERS),$(RC_DIR)/extracted_$(corner).spef $(RC_DIR)/extracted_layers_$(corner).csv)

.PHONY: rc-extract rc-correlation rc-fit stage-margins layout-figures
OWN_CHECKS += rc-correlation stage-margins layout-figures

$(RC_DIR)/extracted_%.spef: $(FLOW_DIR)/final.def scripts/extract_for_fit.tcl
	@mkdir -p $(@D)
	env TECH_DIR=$(TECH_DIR) LAYOUT_DEF=$< EXTRACT_SPEF=$@ \
	  EXTRACT_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RC_RULES_$*).calibre \
	  $(call EXTRACT_RUN,scripts/extract_for_fit.tcl) > $(RC_DIR)/extract_$*.log 2>&1 \
	  || { tail -n 20 $(RC_DIR)/extract_$*.log; exit 1; }
	test -s $@

$(RC_DIR)/extracted_layers_%.csv: $(FLOW_DIR)/final.def scripts/extract_for_fit.tcl
	@mkdir -p $(@D)
	env TECH_DIR=$(TECH_DIR) LAYOUT_DEF=$< EXTRACT_LAYERS=$@ \
	  EXTRACT_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RC_RULES_$*).calibre \
	  $(call EXTRACT_RUN,scripts/extract_for_fit.tcl) > $(RC_DIR)/extract_layers_$*.log 2>&1 \
	  || { tail -n 20 $(RC_DIR)/extract_layers_$*.log; exit 1; }
	@grep '^extract_for_fit:' $(RC_DIR)/extract_layers_$*.log
	test -s $@

rc-extract: $(RC_EXTRACTION)

# $(call correlation_run,stage)
define correlation_run
	env FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) SDC=$(FUNC_SDC) STAGE_MARGIN_NS=$(call margin,signoff) \
	  CORRELATION_STAGE=$(1) CORRELATION_DIR=$(RC_DIR) CORRELATION_ENDPOINTS=$(RC_DIR)/global_route_endpoint_slack.csv \
	  EXTRACTED_SPEF_SLOW=$(RC_DIR)/extracted_slow.spef EXTRACTED_SPEF_FAST=$(RC_DIR)/extracted_fast.spef \
	  $(call LAYOUT_RUN,scripts/correlation_report.tcl) > $(RC_DIR)/correlation_$(1).log 2>&1 \
	  || { tail -n 20 $(RC_DIR)/correlation_$(1).log; exit 1; }
	@grep '^correlation_report:' $(RC_DIR)/correlation_$(1).log
endef

$(RC_DIR)/global_route_endpoint_slack.csv: $(FLOW_DIR)/global_route.odb $(TECH_DIR)/setup.tcl scripts/correlation_report.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	$(call correlation_run,global_route)
	test -s $@

$(RC_DIR)/final_endpoint_slack.csv: $(RC_DIR)/global_route_endpoint_slack.csv $(FLOW_DIR)/final.def $(RC_EXTRACTION)
	$(call correlation_run,final)
	test -s $@

rc-correlation: $(RC_DIR)/final_endpoint_slack.csv
	python3 scripts/check_rc_correlation.py --self-test \
	  --estimate $(RC_DIR)/global_route_estimate_layers.csv --extraction $(RC_DIR) \
	  --global-route $(RC_DIR)/global_route_endpoint_slack.csv --extracted $(RC_DIR)/final_endpoint_slack.csv

# Refit tech/rc_fitted.csv on the current layout; make tech then writes rc.tcl from it
rc-fit: $(RC_DIR)/global_route_endpoint_slack.csv $(RC_EXTRACTION)
	python3 tech/fit_rc.py --layout $(FLOW_DIR)/final.def --extraction $(RC_DIR) \
	  --estimate $(RC_DIR)/global_route_estimate_nets.csv --out tech/rc_fitted.csv

# Stage margins and layout figures of the run
stage-margins: $(FLOW_DIR)/final.def
	python3 scripts/check_stage_margins.py --self-test --margins $(MARGINS) --sdc $(FUNC_SDC) \
	  --synthesis $(SYNTH_DIR) --reports $(FLOW_DIR)/reports

layout-figures: $(FLOW_DIR)/final.def
	python3 scripts/report_layout_figures.py --self-test --reports $(FLOW_DIR)/reports

# Small picture of the final layout for the README, committed as runs/layout.png
.PHONY: layout-picture

layout-picture: $(RELEASE_DIR)/final.def
	env QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH_DIR) LAYOUT_DEF=$(RELEASE_DIR)/final.def \
	  LAYOUT_IMAGE=runs/layout.png LAYOUT_IMAGE_WIDTH=800 \
	  openroad -no_splash -exit flow/layout_image.tcl > $(RELEASE_DIR)/reports/layout_picture.log 2>&1 \
	  || { tail -n 20 $(RELEASE_DIR)/reports/layout_picture.log; exit 1; }
	test -s runs/layout.png

# Placement of each unit on the final layout, read from the DEF by OpenROAD
.PHONY: unit-placement
OWN_CHECKS += unit-placement

unit-placement: $(RELEASE_DIR)/final.def
	env TECH_DIR=$(TECH_DIR) LAYOUT_DEF=$(RELEASE_DIR)/final.def UNIT_PLACEMENT_REPORT=$(RELEASE_DIR)/reports/final_units.rpt \
	  openroad -no_init -no_splash -exit scripts/report_unit_placement.tcl > $(RELEASE_DIR)/reports/final_units.log 2>&1 \
	  || { tail -n 20 $(RELEASE_DIR)/reports/final_units.log; exit 1; }
	@cat $(RELEASE_DIR)/reports/final_units.rpt
