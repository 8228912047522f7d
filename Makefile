# Cringle-SM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

include tools/tools.mk

# Installed flow scripts, whose sky130hd platform LEFs the antenna check reads as
# sign-off does. Exported, so that a stage's own sessions find them in any environment.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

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

# Stage margin in ns from a stage table, release 1.x's unless named: $(call margin,row,table)
margin = $(or $(shell awk -F, '$$1 == "$(1)" {print $$2}' $(or $(2),$(MARGINS))),$(error no margin for $(1) in $(or $(2),$(MARGINS))))

# Content stamps
# $(call stamp,files,settings) rewrites the target only when the files' contents or the
# settings change, so that a stage is redone for a new input and not for a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all tech synth place route final views eco ci ci-flow ci-flow-log ci-floorplan equivalence early clean FORCE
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
# Release 1.0 is synthesized from rtl/. Each later release is an engineering change
# whose RTL is a patched copy (see Release sources below), synthesized the same way.
SYNTH_1_1_DIR := $(BUILD)/synth_1_1
SYNTH_1_2_DIR := $(BUILD)/synth_1_2
NETLIST_1_1 := $(SYNTH_1_1_DIR)/cringle_sm.v
NETLIST_1_2 := $(SYNTH_1_2_DIR)/cringle_sm.v

# Release 2.0 is the 90 MHz grade: release 1.2's function with its own constraints and
# stage table, synthesized from release 1.2's RTL with the timing patch eco/release_2_0.patch
FUNC_90_SDC := constraints/cringle_sm_90_func.sdc
MARGINS_2_0 := tech/stage_margins_2_0.csv
SYNTH_2_0_DIR := $(BUILD)/synth_2_0
NETLIST_2_0 := $(SYNTH_2_0_DIR)/cringle_sm.v

# Release 2.1 is the 90 MHz grade's power recovery: release 2.0's function, with clock
# gates on the SRAM ports and on idle register groups (eco/release_2_1.patch), and
# synthesis reading the wire values of the fit that its layout uses. Its own fit
# (tech/rc_fitted_2_1.csv) comes from layout F, where 2.0's read met4 10.1% low. With
# that fit synthesis at its usual effort estimated the clock 0.03 ns short of its
# margin, at high effort 0.05 ns over.
MARGINS_2_1 := $(MARGINS_2_0)
RC_2_1_TABLE := tech/rc_fitted_2_1.csv
RC_2_1_TCL := $(TECH_DIR)/rc_2_1.tcl
SYNTH_2_1_DIR := $(BUILD)/synth_2_1
NETLIST_2_1 := $(SYNTH_2_1_DIR)/cringle_sm.v

# Release 4.0 is the 128-point derivative of release 3.0's design with six 1 kbyte
# SRAMs, synthesized as release 2.1 is, against the 1 kbyte macro's views
MARGINS_4_0 := $(MARGINS_2_1)
SRAM_1K := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_1K_SETUP := $(TECH_DIR)/sram_1kbyte.tcl
SRAM_1K_FILES := $(SRAM_1K_SETUP) $(TECH_DIR)/$(SRAM_1K).lef $(TECH_DIR)/$(SRAM_1K)_TT_1p8V_25C.lib
SYNTH_4_0_DIR := $(BUILD)/synth_4_0
NETLIST_4_0 := $(SYNTH_4_0_DIR)/cringle_sm.v

# $(call synthesis,folder,RTL files,inputs,constraints,stage table,settings,more set-up files)
# Settings are extra environment entries, such as RC_TCL for a release's own wire fit.
define synthesis
$(1)/synth.stamp: $(TECH_DIR)/setup.tcl $(3) $(7) FORCE
	$$(call stamp,$(2) tools/synth.tcl $(4) $(SDC_HELPER) $(TECH_FILES) $(7),margin=$$(call margin,synthesis,$(5)) band=$(BAND) $(6) $$(SYNTHESIS_VERSION))

$(1)/cringle_sm.v: $(1)/synth.stamp
	@echo "synth: $(1), margin $$(call margin,synthesis,$(5)) ns, $(THREADS) threads"
	env TECH_DIR=$(TECH_DIR) SYNTH_DIR=$(1) SDC=$(4) RTL_FILES="$(2)" BAND=$(BAND) $(6) \
	  STAGE_MARGIN_NS=$$(call margin,synthesis,$(5)) THREADS=$(THREADS) \
	  $$(SYNTHESIZE) 2>&1 | tee $(1)/synth.log | grep -E '^synth:|FLOW-04|ERROR'
	test -s $$@
	@cat $(1)/cell_count.txt
endef

# Release sources
# A release's RTL, bench, model and cases are the previous release's with its patch
# from eco/ applied, in a copy under build/. The copy is made again when a source or
# a patch changes.
SOURCE_FOLDERS := rtl tb model tests
SOURCE_FILES := $(sort $(shell git ls-files $(SOURCE_FOLDERS) 2>/dev/null || find $(SOURCE_FOLDERS) -type f))
SRC_1_1 := $(BUILD)/src_1_1
SRC_1_2 := $(BUILD)/src_1_2
SRC_2_0 := $(BUILD)/src_2_0
RTL_1_1 := $(patsubst rtl/%,$(SRC_1_1)/rtl/%,$(RTL))
RTL_1_2 := $(patsubst rtl/%,$(SRC_1_2)/rtl/%,$(RTL))
RTL_2_0 := $(patsubst rtl/%,$(SRC_2_0)/rtl/%,$(RTL))
SRC_2_1 := $(BUILD)/src_2_1
RTL_2_1 := $(patsubst rtl/%,$(SRC_2_1)/rtl/%,$(RTL))

# Release 4.0, the 128-point derivative: release 2.1's RTL with ROW_POINTS as a top
# parameter (128 by default) and the 1 kbyte SRAM wrapper, from eco/release_4_0.patch
SRC_4_0 := $(BUILD)/src_4_0
RTL_4_0 := $(patsubst rtl/%,$(SRC_4_0)/rtl/%,$(RTL)) $(SRC_4_0)/rtl/sram_256x32.sv

# $(call release_source,folder,patches)
define release_source
$(1)/source.stamp: FORCE
	$$(call stamp,$(SOURCE_FILES) $(2),)

$(1)/copied: $(1)/source.stamp
	@echo "source: $(1) from release 1.0 with $(2)"
	rm -rf $(1).new && mkdir -p $(1).new
	cp -r $(SOURCE_FOLDERS) $(1).new/
	for patch in $(2); do patch -s -p1 --no-backup-if-mismatch -d $(1).new < $$$$patch || exit 1; done
	rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/tests && mv $(1).new/* $(1)/ && rmdir $(1).new
	touch $$@
endef

$(eval $(call release_source,$(SRC_1_1),eco/release_1_1.patch))
$(eval $(call release_source,$(SRC_1_2),eco/release_1_1.patch eco/release_1_2.patch))
$(eval $(call release_source,$(SRC_2_0),eco/release_1_1.patch eco/release_1_2.patch eco/release_2_0.patch))
$(eval $(call release_source,$(SRC_2_1),eco/release_1_1.patch eco/release_1_2.patch eco/release_2_0.patch eco/release_2_1.patch))
$(eval $(call release_source,$(SRC_4_0),eco/release_1_1.patch eco/release_1_2.patch eco/release_2_0.patch eco/release_2_1.patch eco/release_4_0.patch))

.PHONY: sources
sources: $(SRC_1_1)/copied $(SRC_1_2)/copied $(SRC_2_0)/copied $(SRC_2_1)/copied $(SRC_4_0)/copied

$(RTL_1_1): $(SRC_1_1)/copied
$(RTL_1_2): $(SRC_1_2)/copied
$(RTL_2_0): $(SRC_2_0)/copied
$(RTL_2_1): $(SRC_2_1)/copied
$(RTL_4_0): $(SRC_4_0)/copied

$(eval $(call synthesis,$(SYNTH_DIR),$(RTL),,$(FUNC_SDC),$(MARGINS)))
$(eval $(call synthesis,$(SYNTH_1_1_DIR),$(RTL_1_1),$(SRC_1_1)/copied,$(FUNC_SDC),$(MARGINS)))
$(eval $(call synthesis,$(SYNTH_1_2_DIR),$(RTL_1_2),$(SRC_1_2)/copied,$(FUNC_SDC),$(MARGINS)))
$(eval $(call synthesis,$(SYNTH_2_0_DIR),$(RTL_2_0),$(SRC_2_0)/copied,$(FUNC_90_SDC),$(MARGINS_2_0)))
$(eval $(call synthesis,$(SYNTH_2_1_DIR),$(RTL_2_1),$(SRC_2_1)/copied $(RC_2_1_TCL),$(FUNC_90_SDC),$(MARGINS_2_1),RC_TCL=$(RC_2_1_TCL) SYNTHESIS_EFFORT=high))
$(eval $(call synthesis,$(SYNTH_4_0_DIR),$(RTL_4_0),$(SRC_4_0)/copied $(RC_2_1_TCL),$(FUNC_90_SDC),$(MARGINS_4_0),RC_TCL=$(RC_2_1_TCL) SYNTHESIS_EFFORT=high SRAM_SETUP=$(SRAM_1K_SETUP),$(SRAM_1K_FILES)))

synth: $(NETLIST)

.PHONY: synth-1.1 synth-1.2 synth-2.0 synth-2.1 synth-4.0 sources-4.0
synth-4.0: $(NETLIST_4_0)
sources-4.0: $(SRC_4_0)/copied
synth-1.1: $(NETLIST_1_1)
synth-1.2: $(NETLIST_1_2)
synth-2.0: $(NETLIST_2_0)
synth-2.1: $(NETLIST_2_1)

# Layout stages
# Each stage script runs from the repository's root and saves $(FLOW_DIR)/STAGE.odb.
FLOW_SCRIPTS := flow
LAYOUT_STAGES := floorplan power_grid scan_swap global_place scan_stitch detail_place
ROUTE_STAGES := clock_tree global_route detailed_route
ROUTE_SHARED := $(FLOW_SCRIPTS)/route_common.tcl $(FLOW_SCRIPTS)/antenna_check.tcl scripts/check_sram_clock_order.py
FINAL_SCRIPTS := $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/stream_gds.py
FLOW_SHARED := $(filter-out $(foreach stage,$(LAYOUT_STAGES) $(ROUTE_STAGES) spares sram_gates export eco views views_readback views_compare,$(FLOW_SCRIPTS)/$(stage).tcl) \
  $(ROUTE_SHARED) $(FINAL_SCRIPTS) $(FLOW_SCRIPTS)/pin_centres_4_0.csv, $(sort $(wildcard $(FLOW_SCRIPTS)/*.tcl $(FLOW_SCRIPTS)/*.py $(FLOW_SCRIPTS)/*.csv))) \
  $(LAYOUT_HOOKS)

# A layout flow is a folder with its netlist, constraints, stage table and settings.
# Release 1.0's is FLOW_DIR; release 2.0's runs the same stage scripts in FLOW_2_0_DIR.
FLOW_2_0_DIR := $(BUILD)/flow_2_0

# Release 2.0's settings
# Spare cells are placed after scan stitching, ahead of detailed placement, and the
# wire estimates come from release 2.0's own fit (tech/rc_fitted_2_0.csv).
RC_2_0_TABLE := tech/rc_fitted_2_0.csv
RC_2_0_TCL := $(TECH_DIR)/rc_2_0.tcl
FLOW_2_0_SETTINGS := DETAIL_PLACE_FROM=spares RC_TCL=$(RC_2_0_TCL)
FLOW_2_0_INPUTS := $(RC_2_0_TCL)

$(RC_2_0_TCL): $(RC_2_0_TABLE) tech/make_setup.py $(TECH_DIR)/setup.tcl
	python3 tech/make_setup.py --out $(TECH_DIR) --rc-table $(RC_2_0_TABLE) --rc-only $(notdir $@)

$(RC_2_1_TCL): $(RC_2_1_TABLE) tech/make_setup.py $(TECH_DIR)/setup.tcl
	python3 tech/make_setup.py --out $(TECH_DIR) --rc-table $(RC_2_1_TABLE) --rc-only $(notdir $@)

# $(call run_layout,stage,margin row,script,flow folder,netlist,constraints,stage table,settings)
define run_layout
	@echo "flow: $(4) $(1), margin $(call margin,$(2),$(7)) ns, $(THREADS) threads"
	env FLOW_DIR=$(4) TECH_DIR=$(TECH_DIR) NETLIST=$(5) SDC=$(6) $(8) \
	  STAGE=$(1) STAGE_MARGIN_NS=$(call margin,$(2),$(7)) THREADS=$(THREADS) \
	  $(call LAYOUT_RUN,$(3)) > $(4)/$(1).log 2>&1 \
	  || { tail -n 30 $(4)/$(1).log; echo "flow: $(1) failed, see $(4)/$(1).log"; exit 1; }
	@grep -E '^$(1): ' $(4)/$(1).log || true
endef

# $(call layout_stage,stage,previous output,margin row,flow folder,netlist,constraints,stage table,settings,inputs)
define layout_stage
$(4)/$(1).stamp: $(2) $(9) FORCE
	$$(call stamp,$(FLOW_SCRIPTS)/$(1).tcl $(FLOW_SHARED) $(2) $(6) $(SDC_HELPER) $(TECH_FILES) $(9),margin=$$(call margin,$(3),$(7)) $(8) $$(LAYOUT_VERSION))

$(4)/$(1).odb: $(4)/$(1).stamp
	$$(call run_layout,$(1),$(3),$(FLOW_SCRIPTS)/$(1).tcl,$(4),$(5),$(6),$(7),$(8))
	test -s $$@
endef

$(eval $(call layout_stage,floorplan,$(NETLIST),placement,$(FLOW_DIR),$(NETLIST),$(FUNC_SDC),$(MARGINS),))
$(eval $(call layout_stage,power_grid,$(FLOW_DIR)/floorplan.odb,placement,$(FLOW_DIR),$(NETLIST),$(FUNC_SDC),$(MARGINS),))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/power_grid.odb,placement,$(FLOW_DIR),$(NETLIST),$(FUNC_SDC),$(MARGINS),))
$(eval $(call layout_stage,global_place,$(FLOW_DIR)/scan_swap.odb,placement,$(FLOW_DIR),$(NETLIST),$(FUNC_SDC),$(MARGINS),))
$(eval $(call layout_stage,scan_stitch,$(FLOW_DIR)/global_place.odb,placement,$(FLOW_DIR),$(NETLIST),$(FUNC_SDC),$(MARGINS),))
$(eval $(call layout_stage,detail_place,$(FLOW_DIR)/scan_stitch.odb,placement,$(FLOW_DIR),$(NETLIST),$(FUNC_SDC),$(MARGINS),))

$(eval $(call layout_stage,floorplan,$(NETLIST_2_0),placement,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))
$(eval $(call layout_stage,power_grid,$(FLOW_2_0_DIR)/floorplan.odb,placement,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))
$(eval $(call layout_stage,scan_swap,$(FLOW_2_0_DIR)/power_grid.odb,placement,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))
$(eval $(call layout_stage,global_place,$(FLOW_2_0_DIR)/scan_swap.odb,placement,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))
$(eval $(call layout_stage,scan_stitch,$(FLOW_2_0_DIR)/global_place.odb,placement,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))
$(eval $(call layout_stage,spares,$(FLOW_2_0_DIR)/scan_stitch.odb,placement,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))
$(eval $(call layout_stage,detail_place,$(FLOW_2_0_DIR)/spares.odb,placement,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))

# Release 2.1's settings
# The SRAM ports' clock gates are moved beside their macros' clock pins after the
# spares are laid down, and detailed placement starts from there and repairs setup.
# The repair's larger cells crowded the array at a density of 0.6 and the global
# route kept an overflow of 1 to 25 tracks below the pointer macros, against the
# adjusted capacity with free tracks left; a density of 0.5, met1's and met2's
# adjustments at 0.25 and 0.20 and three more rerouting passes end with none. The
# clock tree is chosen among trial trees. The routed ECO gives each load of a
# buffered constant net its own tie cell (the constant one's far end broke the
# slew limit at sign-off).
FLOW_2_1_DIR := $(BUILD)/flow_2_1
FLOW_2_1_SETTINGS := DETAIL_PLACE_FROM=sram_gates RC_TCL=$(RC_2_1_TCL) PLACEMENT_REPAIR=1 GLOBAL_PLACE_DENSITY=0.5 \
  CLOCK_TREE_CHOICE=1 GLOBAL_ROUTE_ADJUSTMENTS="met1 0.25 met2 0.20 met3 0.1" GLOBAL_ROUTE_PASSES=3 \
  ANTENNA_DIODE_ROUNDS=12 TIE_AT_LOADS=1
FLOW_2_1_INPUTS := $(RC_2_1_TCL)

$(eval $(call layout_stage,floorplan,$(NETLIST_2_1),placement,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))
$(eval $(call layout_stage,power_grid,$(FLOW_2_1_DIR)/floorplan.odb,placement,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))
$(eval $(call layout_stage,scan_swap,$(FLOW_2_1_DIR)/power_grid.odb,placement,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))
$(eval $(call layout_stage,global_place,$(FLOW_2_1_DIR)/scan_swap.odb,placement,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))
$(eval $(call layout_stage,scan_stitch,$(FLOW_2_1_DIR)/global_place.odb,placement,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))
$(eval $(call layout_stage,spares,$(FLOW_2_1_DIR)/scan_stitch.odb,placement,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))
$(eval $(call layout_stage,sram_gates,$(FLOW_2_1_DIR)/spares.odb,placement,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))
$(eval $(call layout_stage,detail_place,$(FLOW_2_1_DIR)/sram_gates.odb,placement,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))

# Release 3.0's settings
# Release 3.0 is release 2.1's netlist in the compact outline: the three stacks side by
# side under the north edge, the logic in a band along the south edge, the inner gaps
# shared by the nets that cross them (Cringle-SM specification, Release 3.0), and the
# pins at their own group centres in the same order.
FLOW_3_0_DIR := $(BUILD)/flow_3_0
NETLIST_3_0 := $(NETLIST_2_1)
SYNTH_3_0_DIR := $(SYNTH_2_1_DIR)
MARGINS_3_0 := $(MARGINS_2_1)
RC_3_0_TABLE := $(RC_2_1_TABLE)
RC_3_0_TCL := $(RC_2_1_TCL)
FLOW_3_0_SETTINGS := $(FLOW_2_1_SETTINGS) FLOORPLAN_PLAN=compact FLOORPLAN_WEST_GAP=97.98 PIN_CENTRES=flow/pin_centres_3_0.csv
FLOW_3_0_INPUTS := $(RC_3_0_TCL)

$(eval $(call layout_stage,floorplan,$(NETLIST_3_0),placement,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))
$(eval $(call layout_stage,power_grid,$(FLOW_3_0_DIR)/floorplan.odb,placement,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))
$(eval $(call layout_stage,scan_swap,$(FLOW_3_0_DIR)/power_grid.odb,placement,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))
$(eval $(call layout_stage,global_place,$(FLOW_3_0_DIR)/scan_swap.odb,placement,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))
$(eval $(call layout_stage,scan_stitch,$(FLOW_3_0_DIR)/global_place.odb,placement,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))
$(eval $(call layout_stage,spares,$(FLOW_3_0_DIR)/scan_stitch.odb,placement,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))
$(eval $(call layout_stage,sram_gates,$(FLOW_3_0_DIR)/spares.odb,placement,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))
$(eval $(call layout_stage,detail_place,$(FLOW_3_0_DIR)/sram_gates.odb,placement,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))

place: $(FLOW_DIR)/detail_place.odb

.PHONY: place-2.0 route-2.0 eco-2.0 final-2.0 place-2.1 route-2.1 eco-2.1 final-2.1 place-3.0 global-route-3.0 route-3.0 eco-3.0 final-3.0
place-2.0: $(FLOW_2_0_DIR)/detail_place.odb
place-2.1: $(FLOW_2_1_DIR)/detail_place.odb
place-3.0: $(FLOW_3_0_DIR)/detail_place.odb
global-route-3.0: $(FLOW_3_0_DIR)/global_route_overflow.txt

# Clock tree and routing stages
# These time both corners, and each checks the SRAM clock order on its own report.
# $(call route_stage,stage,previous stage,margin row,flow folder,netlist,constraints,stage table,settings,inputs)
define route_stage
$(4)/$(1).stamp: $(4)/$(2).odb $(9) FORCE
	$$(call stamp,$(FLOW_SCRIPTS)/$(1).tcl $(FLOW_SHARED) $(ROUTE_SHARED) $(4)/$(2).odb $(6) $(SDC_HELPER) $(TECH_FILES) $(9),margin=$$(call margin,$(3),$(7)) $(8) $$(LAYOUT_VERSION))

$(4)/$(1).odb: $(4)/$(1).stamp
	$$(call run_layout,$(1),$(3),$(FLOW_SCRIPTS)/$(1).tcl,$(4),$(5),$(6),$(7),$(8))
	python3 scripts/check_sram_clock_order.py $(4)/reports/$(1)_sram_clock.rpt
	test -s $$@
endef

$(eval $(call route_stage,clock_tree,detail_place,clock_tree,$(FLOW_DIR),$(NETLIST),$(FUNC_SDC),$(MARGINS),))
$(eval $(call route_stage,global_route,clock_tree,global_route,$(FLOW_DIR),$(NETLIST),$(FUNC_SDC),$(MARGINS),))
$(eval $(call route_stage,detailed_route,global_route,detailed_route,$(FLOW_DIR),$(NETLIST),$(FUNC_SDC),$(MARGINS),))

$(eval $(call route_stage,clock_tree,detail_place,clock_tree,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))
$(eval $(call route_stage,global_route,clock_tree,global_route,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))
$(eval $(call route_stage,detailed_route,global_route,detailed_route,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))

$(eval $(call route_stage,clock_tree,detail_place,clock_tree,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))
$(eval $(call route_stage,global_route,clock_tree,global_route,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))
$(eval $(call route_stage,detailed_route,global_route,detailed_route,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS) $(FLOW_2_1_DIR)/global_route_overflow.txt))

# Detailed routing starts only from a global route that ends with no overflow,
# read from the router's final congestion report in the stage's log
$(FLOW_2_1_DIR)/global_route_overflow.txt: $(FLOW_2_1_DIR)/global_route.odb scripts/check_overflow.py
	python3 scripts/check_overflow.py --self-test $(FLOW_2_1_DIR)/global_route.log > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	grep -v "self-test PASS" $@.new > $@ && rm -f $@.new
	@cat $@

$(eval $(call route_stage,clock_tree,detail_place,clock_tree,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))
$(eval $(call route_stage,global_route,clock_tree,global_route,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))
$(eval $(call route_stage,detailed_route,global_route,detailed_route,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS) $(FLOW_3_0_DIR)/global_route_overflow.txt))

$(FLOW_3_0_DIR)/global_route_overflow.txt: $(FLOW_3_0_DIR)/global_route.odb scripts/check_overflow.py
	python3 scripts/check_overflow.py --self-test $(FLOW_3_0_DIR)/global_route.log > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	grep -v "self-test PASS" $@.new > $@ && rm -f $@.new
	@cat $@

route: $(FLOW_DIR)/detailed_route.odb
route-2.0: $(FLOW_2_0_DIR)/detailed_route.odb
route-2.1: $(FLOW_2_1_DIR)/detailed_route.odb
route-3.0: $(FLOW_3_0_DIR)/detailed_route.odb

# Routed-timing ECO, run only when the routed layout misses timing or a limit
$(eval $(call route_stage,eco,detailed_route,detailed_route,$(FLOW_DIR),$(NETLIST),$(FUNC_SDC),$(MARGINS),))
$(eval $(call route_stage,eco,detailed_route,detailed_route,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))

$(eval $(call route_stage,eco,detailed_route,detailed_route,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))

$(eval $(call route_stage,eco,detailed_route,detailed_route,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))

eco: $(FLOW_DIR)/eco.odb
eco-2.0: $(FLOW_2_0_DIR)/eco.odb
eco-2.1: $(FLOW_2_1_DIR)/eco.odb
eco-3.0: $(FLOW_3_0_DIR)/eco.odb

# Final layout: database, DEF, netlist, SPEF for each corner, GDS and picture
# FINAL_FROM is the stage that it takes: detailed_route, or eco after an ECO.
FINAL_FROM ?= detailed_route
FINAL_FILES := $(addprefix $(FLOW_DIR)/,final.odb final.gds cringle_sm_final.v \
  final_slow.spef final_typical.spef final_fast.spef reports/final.png)

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/$(FINAL_FROM).odb FORCE
	$(call stamp,$(FINAL_SCRIPTS) $(FLOW_SHARED) $(ROUTE_SHARED) $(FLOW_DIR)/$(FINAL_FROM).odb $(FUNC_SDC) $(SDC_HELPER) $(TECH_FILES),from=$(FINAL_FROM) $(LAYOUT_VERSION))

$(FLOW_DIR)/final.def: export FINAL_STAGE = $(FINAL_FROM)
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.stamp
	$(call run_layout,final,signoff,$(FLOW_SCRIPTS)/final.tcl,$(FLOW_DIR),$(NETLIST),$(FUNC_SDC),$(MARGINS),)
	python3 scripts/check_sram_clock_order.py $(FLOW_DIR)/reports/final_sram_clock.rpt
	for file in $(FINAL_FILES); do test -s $$file || { echo "final: $$file is missing"; exit 1; }; done
	test -s $@

final: $(FLOW_DIR)/final.def

# Release 2.0's final layout, from its routed layout or its ECO
FINAL_2_0_FROM ?= eco
FINAL_2_0_FILES := $(addprefix $(FLOW_2_0_DIR)/,final.odb final.gds cringle_sm_final.v \
  final_slow.spef final_typical.spef final_fast.spef reports/final.png)

$(FLOW_2_0_DIR)/final.stamp: $(FLOW_2_0_DIR)/$(FINAL_2_0_FROM).odb $(FLOW_2_0_INPUTS) FORCE
	$(call stamp,$(FINAL_SCRIPTS) $(FLOW_SHARED) $(ROUTE_SHARED) $(FLOW_2_0_DIR)/$(FINAL_2_0_FROM).odb $(FUNC_90_SDC) $(SDC_HELPER) $(TECH_FILES) $(FLOW_2_0_INPUTS),from=$(FINAL_2_0_FROM) $(FLOW_2_0_SETTINGS) $(LAYOUT_VERSION))

$(FLOW_2_0_DIR)/final.def: $(FLOW_2_0_DIR)/final.stamp
	$(call run_layout,final,signoff,$(FLOW_SCRIPTS)/final.tcl,$(FLOW_2_0_DIR),$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),FINAL_STAGE=$(FINAL_2_0_FROM) $(FLOW_2_0_SETTINGS))
	python3 scripts/check_sram_clock_order.py $(FLOW_2_0_DIR)/reports/final_sram_clock.rpt
	for file in $(FINAL_2_0_FILES); do test -s $$file || { echo "final: $$file is missing"; exit 1; }; done
	test -s $@

final-2.0: $(FLOW_2_0_DIR)/final.def

# Release 2.1's final layout, from its routed layout or its ECO
FINAL_2_1_FROM ?= eco
FINAL_2_1_FILES := $(addprefix $(FLOW_2_1_DIR)/,final.odb final.gds cringle_sm_final.v \
  final_slow.spef final_typical.spef final_fast.spef reports/final.png)

$(FLOW_2_1_DIR)/final.stamp: $(FLOW_2_1_DIR)/$(FINAL_2_1_FROM).odb $(FLOW_2_1_INPUTS) FORCE
	$(call stamp,$(FINAL_SCRIPTS) $(FLOW_SHARED) $(ROUTE_SHARED) $(FLOW_2_1_DIR)/$(FINAL_2_1_FROM).odb $(FUNC_90_SDC) $(SDC_HELPER) $(TECH_FILES) $(FLOW_2_1_INPUTS),from=$(FINAL_2_1_FROM) $(FLOW_2_1_SETTINGS) $(LAYOUT_VERSION))

$(FLOW_2_1_DIR)/final.def: $(FLOW_2_1_DIR)/final.stamp
	$(call run_layout,final,signoff,$(FLOW_SCRIPTS)/final.tcl,$(FLOW_2_1_DIR),$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),FINAL_STAGE=$(FINAL_2_1_FROM) $(FLOW_2_1_SETTINGS))
	python3 scripts/check_sram_clock_order.py $(FLOW_2_1_DIR)/reports/final_sram_clock.rpt
	for file in $(FINAL_2_1_FILES); do test -s $$file || { echo "final: $$file is missing"; exit 1; }; done
	test -s $@

final-2.1: $(FLOW_2_1_DIR)/final.def

# Release 3.0's final layout, from its routed layout or its ECO
FINAL_3_0_FROM ?= eco
FINAL_3_0_FILES := $(addprefix $(FLOW_3_0_DIR)/,final.odb final.gds cringle_sm_final.v \
  final_slow.spef final_typical.spef final_fast.spef reports/final.png)

$(FLOW_3_0_DIR)/final.stamp: $(FLOW_3_0_DIR)/$(FINAL_3_0_FROM).odb $(FLOW_3_0_INPUTS) FORCE
	$(call stamp,$(FINAL_SCRIPTS) $(FLOW_SHARED) $(ROUTE_SHARED) $(FLOW_3_0_DIR)/$(FINAL_3_0_FROM).odb $(FUNC_90_SDC) $(SDC_HELPER) $(TECH_FILES) $(FLOW_3_0_INPUTS),from=$(FINAL_3_0_FROM) $(FLOW_3_0_SETTINGS) $(LAYOUT_VERSION))

$(FLOW_3_0_DIR)/final.def: $(FLOW_3_0_DIR)/final.stamp
	$(call run_layout,final,signoff,$(FLOW_SCRIPTS)/final.tcl,$(FLOW_3_0_DIR),$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),FINAL_STAGE=$(FINAL_3_0_FROM) $(FLOW_3_0_SETTINGS))
	python3 scripts/check_sram_clock_order.py $(FLOW_3_0_DIR)/reports/final_sram_clock.rpt
	for file in $(FINAL_3_0_FILES); do test -s $$file || { echo "final: $$file is missing"; exit 1; }; done
	test -s $@

final-3.0: $(FLOW_3_0_DIR)/final.def

# Release 4.0's settings
# Release 4.0 is the 128-point derivative's netlist with six 1 kbyte SRAMs, laid out by
# release 3.0's stage scripts and settings in its own outline: 1.6:1 at 45% of its
# synthesized cells and macros, the three stacks over the middle of the band with the
# inner gaps and side strips from their net counts, the band's ends open to the logic,
# and the pins at their own group centres in the same order (Cringle-SM
# specification, Release 4.0). Every stage reads the 1 kbyte macro's views.
FLOW_4_0_DIR := $(BUILD)/flow_4_0
RC_4_0_TCL := $(RC_2_1_TCL)
FLOW_4_0_SETTINGS := $(FLOW_2_1_SETTINGS) SRAM_SETUP=$(SRAM_1K_SETUP) FLOORPLAN_PLAN=points_128 \
  FLOORPLAN_SITES=5017 FLOORPLAN_ROWS=530 FLOORPLAN_WEST_GAP=107.64 FLOORPLAN_EAST_GAP=143.98 \
  FLOORPLAN_STRIPS="40.02 42.78" PIN_CENTRES=flow/pin_centres_4_0.csv \
  CLOCK_TRUNK_LAYERS="met3 met4" CLOCK_TRUNK_RC=tech/rc_clock_trunk.csv
FLOW_4_0_ECO_SETTINGS := ECO_HOLD_MARGIN=0.08 ECO_SLEW_AFTER_HOLD=1
FLOW_4_0_INPUTS := $(RC_4_0_TCL) $(SRAM_1K_FILES) $(FLOW_SCRIPTS)/pin_centres_4_0.csv tech/rc_clock_trunk.csv

$(SRAM_1K_FILES) &: tech/make_setup.py $(TECH_DIR)/setup.tcl
	python3 tech/make_setup.py --out $(TECH_DIR) --sram $(SRAM_1K) --sram-only $(notdir $(SRAM_1K_SETUP))

$(eval $(call layout_stage,floorplan,$(NETLIST_4_0),placement,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS)))
$(eval $(call layout_stage,power_grid,$(FLOW_4_0_DIR)/floorplan.odb,placement,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS)))
$(eval $(call layout_stage,scan_swap,$(FLOW_4_0_DIR)/power_grid.odb,placement,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS)))
$(eval $(call layout_stage,global_place,$(FLOW_4_0_DIR)/scan_swap.odb,placement,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS)))
$(eval $(call layout_stage,scan_stitch,$(FLOW_4_0_DIR)/global_place.odb,placement,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS)))
$(eval $(call layout_stage,spares,$(FLOW_4_0_DIR)/scan_stitch.odb,placement,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS)))
$(eval $(call layout_stage,sram_gates,$(FLOW_4_0_DIR)/spares.odb,placement,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS)))
$(eval $(call layout_stage,detail_place,$(FLOW_4_0_DIR)/sram_gates.odb,placement,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS)))

$(eval $(call route_stage,clock_tree,detail_place,clock_tree,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS)))
$(eval $(call route_stage,global_route,clock_tree,global_route,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS)))
$(eval $(call route_stage,detailed_route,global_route,detailed_route,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS) $(FLOW_4_0_DIR)/global_route_overflow.txt))
$(eval $(call route_stage,eco,detailed_route,detailed_route,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS) $(FLOW_4_0_ECO_SETTINGS),$(FLOW_4_0_INPUTS)))

$(FLOW_4_0_DIR)/global_route_overflow.txt: $(FLOW_4_0_DIR)/global_route.odb scripts/check_overflow.py
	python3 scripts/check_overflow.py --self-test $(FLOW_4_0_DIR)/global_route.log > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	grep -v "self-test PASS" $@.new > $@ && rm -f $@.new
	@cat $@

# A final layout's slew, load and fanout report must hold no violation
DRV_CHECK = test -f $(1) && { ! grep -q VIOLATED $(1) || { cat $(1); echo "final: slew, load or fanout violated, see $(1)"; exit 1; }; }

# Release 4.0's final layout, from its routed layout or its ECO
FINAL_4_0_FROM ?= eco
FINAL_4_0_FILES := $(addprefix $(FLOW_4_0_DIR)/,final.odb final.gds cringle_sm_final.v \
  final_slow.spef final_typical.spef final_fast.spef reports/final.png)

$(FLOW_4_0_DIR)/final.stamp: $(FLOW_4_0_DIR)/$(FINAL_4_0_FROM).odb $(FLOW_4_0_INPUTS) FORCE
	$(call stamp,$(FINAL_SCRIPTS) $(FLOW_SHARED) $(ROUTE_SHARED) $(FLOW_4_0_DIR)/$(FINAL_4_0_FROM).odb $(FUNC_90_SDC) $(SDC_HELPER) $(TECH_FILES) $(FLOW_4_0_INPUTS),from=$(FINAL_4_0_FROM) $(FLOW_4_0_SETTINGS) $(LAYOUT_VERSION))

$(FLOW_4_0_DIR)/final.def: $(FLOW_4_0_DIR)/final.stamp
	$(call run_layout,final,signoff,$(FLOW_SCRIPTS)/final.tcl,$(FLOW_4_0_DIR),$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),FINAL_STAGE=$(FINAL_4_0_FROM) $(FLOW_4_0_SETTINGS))
	python3 scripts/check_sram_clock_order.py $(FLOW_4_0_DIR)/reports/final_sram_clock.rpt
	for file in $(FINAL_4_0_FILES); do test -s $$file || { echo "final: $$file is missing"; exit 1; }; done
	$(call DRV_CHECK,$(FLOW_4_0_DIR)/reports/final_drv.rpt)
	test -s $@

.PHONY: place-4.0 global-route-4.0 route-4.0 eco-4.0 final-4.0 ci-flow-4.0 ci-floorplan-4.0
place-4.0: $(FLOW_4_0_DIR)/detail_place.odb
global-route-4.0: $(FLOW_4_0_DIR)/global_route_overflow.txt
route-4.0: $(FLOW_4_0_DIR)/detailed_route.odb
eco-4.0: $(FLOW_4_0_DIR)/eco.odb
final-4.0: $(FLOW_4_0_DIR)/final.def

# Release 4.0's placed layout for CI, and its floorplan and scan check with broken copies
ci-flow-4.0: $(FLOW_4_0_DIR)/cringle_sm_placed.def

ci-floorplan-4.0: $(FLOW_4_0_DIR)/cringle_sm_placed.def $(SRAM_1K_FILES)
	python3 scripts/check_floorplan.py --self-test --plan points_128 --def $(FLOW_4_0_DIR)/cringle_sm_placed.def \
	  --netlist $(NETLIST_4_0) --sram-setup $(SRAM_1K_SETUP)

# Release 1.1 engineering change
# The change starts from release 1.0's final layout. The registers whose next state
# differs between its netlist and release 1.1's are found, their cones are copied
# into the layout, spare cells are laid down, and only the nets whose pins changed are
# routed again.
ECO_1_1_DIR := $(BUILD)/eco_1_1
ECO_1_1_SCRIPTS := flow/eco_1_1
ECO_1_1_SHARED := $(ECO_1_1_SCRIPTS)/eco_common.tcl $(FLOW_SHARED) $(ROUTE_SHARED)
ECO_1_1_PATCH := $(ECO_1_1_DIR)/changes.tcl

$(ECO_1_1_PATCH): $(NETLIST) $(NETLIST_1_1) scripts/eco_changes.py $(TECH_DIR)/setup.tcl $(FLOW_DIR)/final.def
	@mkdir -p $(ECO_1_1_DIR)/reports
	sha256sum -c runs/release_1_0.sha256
	python3 scripts/eco_changes.py --old $(FLOW_DIR)/cringle_sm_final.v --new $(NETLIST_1_1) --tech $(TECH_DIR) \
	  --out $@ --report $(ECO_1_1_DIR)/reports/changes.rpt --self-test

# $(call eco_stage,release folder,scripts,stage,inputs,start database,settings)
define eco_stage
$(1)/$(3).stamp: $(4) FORCE
	$$(call stamp,$(2)/$(3).tcl $(2)/eco_common.tcl $(FLOW_SHARED) $(ROUTE_SHARED) $(4) $(FUNC_SDC) $(SDC_HELPER) $(TECH_FILES),margin=$$(call margin,detailed_route) $(6) $$(LAYOUT_VERSION))

$(1)/$(3).odb: $(1)/$(3).stamp
	@mkdir -p $(1)/reports
	@echo "eco: $(1) $(3), margin $$(call margin,detailed_route) ns, $(THREADS) threads"
	env FLOW_DIR=$(1) TECH_DIR=$(TECH_DIR) SDC=$(FUNC_SDC) ECO_START_DB=$(5) $(6) \
	  STAGE=$(3) STAGE_MARGIN_NS=$$(call margin,detailed_route) THREADS=$(THREADS) \
	  $$(call LAYOUT_RUN,$(2)/$(3).tcl) > $(1)/$(3).log 2>&1 \
	  || { tail -n 30 $(1)/$(3).log; echo "eco: $(3) failed, see $(1)/$(3).log"; exit 1; }
	@grep -E '^$(3): ' $(1)/$(3).log || true
	test -s $$@
endef

$(eval $(call eco_stage,$(ECO_1_1_DIR),$(ECO_1_1_SCRIPTS),patch,$(FLOW_DIR)/final.def $(ECO_1_1_PATCH),$(FLOW_DIR)/final.odb,ECO_PATCH=$(ECO_1_1_PATCH)))
$(eval $(call eco_stage,$(ECO_1_1_DIR),$(ECO_1_1_SCRIPTS),spares,$(ECO_1_1_DIR)/patch.odb,$(FLOW_DIR)/final.odb,))
$(eval $(call eco_stage,$(ECO_1_1_DIR),$(ECO_1_1_SCRIPTS),route,$(ECO_1_1_DIR)/spares.odb,$(FLOW_DIR)/final.odb,))

# Final layout of an engineering change, written as release 1.0's is
# $(call eco_final,release folder,netlist)
define eco_final
$(1)/final.stamp: $(1)/route.odb FORCE
	$$(call stamp,$(FINAL_SCRIPTS) $(FLOW_SHARED) $(ROUTE_SHARED) $(1)/route.odb $(FUNC_SDC) $(SDC_HELPER) $(TECH_FILES),from=route $$(LAYOUT_VERSION))

$(1)/final.def: $(1)/final.stamp
	@echo "eco: $(1) final, $(THREADS) threads"
	env FLOW_DIR=$(1) TECH_DIR=$(TECH_DIR) NETLIST=$(2) SDC=$(FUNC_SDC) FINAL_STAGE=route \
	  STAGE=final STAGE_MARGIN_NS=$$(call margin,signoff) THREADS=$(THREADS) \
	  $$(call LAYOUT_RUN,$(FLOW_SCRIPTS)/final.tcl) > $(1)/final.log 2>&1 \
	  || { tail -n 30 $(1)/final.log; echo "eco: final failed, see $(1)/final.log"; exit 1; }
	python3 scripts/check_sram_clock_order.py $(1)/reports/final_sram_clock.rpt
	for file in $(addprefix $(1)/,final.odb final.gds cringle_sm_final.v final_slow.spef final_typical.spef final_fast.spef reports/final.png); do \
	  test -s $$$$file || { echo "eco: $$$$file is missing"; exit 1; }; done
	test -s $$@
endef

$(eval $(call eco_final,$(ECO_1_1_DIR),$(NETLIST_1_1)))

.PHONY: eco-1.1 eco-1.2
eco-1.1: $(ECO_1_1_DIR)/final.def

# Starts of the changes
# The rebuilt release 1.0 netlist and layout must be exactly release 1.0's, and the
# rebuilt release 1.1 layout exactly release 1.1's, whose digests runs/ holds.
.PHONY: start-check start-check-1.1
start-check: $(FLOW_DIR)/final.def $(NETLIST)
	test -s $(FLOW_DIR)/cringle_sm_final.v
	sha256sum -c runs/release_1_0.sha256

start-check-1.1: $(ECO_1_1_DIR)/final.def $(NETLIST_1_1)
	sha256sum -c runs/release_1_1.sha256

# Views of a release against the release before it: LEF pins and Liberty arcs
.PHONY: compare-views
compare-views:
	$(MAKE) --no-print-directory views RELEASE=$(PREVIOUS_RELEASE)
	$(MAKE) --no-print-directory views RELEASE=$(RELEASE)
	python3 scripts/compare_releases.py --old $(BUILD)/views_$(subst .,_,$(PREVIOUS_RELEASE)) --new $(VIEWS_DIR) \
	  --report $(VIEWS_DIR)/compare_$(subst .,_,$(PREVIOUS_RELEASE)).rpt $(if $(filter 2.0 2.1,$(RELEASE)),--same-abstract) $(if $(filter 3.0 4.0,$(RELEASE)),--same-ports)

# Spare cells: reach of a metal-only change, coverage of the logic and a picture
SPARE_REACH := $(ECO_1_1_DIR)/spare_reach.csv
.PHONY: spare-coverage spare-picture

$(SPARE_REACH): scripts/spare_reach.py tech/rc_fitted.csv $(FUNC_SDC) runs/signoff.csv
	@mkdir -p $(ECO_1_1_DIR)/reports
	python3 scripts/spare_reach.py --self-test --csv $@ > $(ECO_1_1_DIR)/reports/spare_reach.rpt
	@tail -n 9 $(ECO_1_1_DIR)/reports/spare_reach.rpt

spare-coverage: $(ECO_1_1_DIR)/final.def $(SPARE_REACH)
	python3 scripts/spare_coverage.py --self-test --def $(ECO_1_1_DIR)/final.def --reach $(SPARE_REACH) \
	  --report $(ECO_1_1_DIR)/reports/spare_coverage.rpt

spare-picture: $(ECO_1_1_DIR)/final.def
	env QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH_DIR) LAYOUT_DEF=$(ECO_1_1_DIR)/final.def \
	  LAYOUT_IMAGE=runs/spare_cells.png LAYOUT_IMAGE_WIDTH=800 LAYOUT_HIGHLIGHT='spare_*' \
	  openroad -no_splash -exit flow/layout_image.tcl > $(ECO_1_1_DIR)/reports/spare_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_1_1_DIR)/reports/spare_picture.log; exit 1; }
	@grep '^layout_image:' $(ECO_1_1_DIR)/reports/spare_picture.log

# Release 1.2 engineering change
# The change starts from release 1.1's final layout and uses its spare cells alone:
# spare flip-flops become the third synchronizer stages, only the nets whose pins
# changed are routed again, and no cell is added, moved or removed.
ECO_1_2_DIR := $(BUILD)/eco_1_2
ECO_1_2_SCRIPTS := flow/eco_1_2
ECO_1_2_PLAN := $(ECO_1_2_DIR)/assignment.csv

$(ECO_1_2_PLAN): scripts/spare_assign.py $(ECO_1_1_DIR)/final.def $(SPARE_REACH) runs/release_1_1.sha256 $(TECH_DIR)/setup.tcl
	@mkdir -p $(ECO_1_2_DIR)/reports
	sha256sum -c runs/release_1_1.sha256
	python3 scripts/spare_assign.py --self-test --def $(ECO_1_1_DIR)/final.def --reach $(SPARE_REACH) \
	  --tech $(TECH_DIR) --csv $@ --report $(ECO_1_2_DIR)/reports/assignment.rpt

$(eval $(call eco_stage,$(ECO_1_2_DIR),$(ECO_1_2_SCRIPTS),connect,$(ECO_1_1_DIR)/final.def $(ECO_1_2_PLAN) $(FLOW_DIR)/reports/scan_chains.rpt,$(ECO_1_1_DIR)/final.odb,ECO_PLAN=$(ECO_1_2_PLAN) SCAN_REPORT=$(FLOW_DIR)/reports/scan_chains.rpt))
$(eval $(call eco_stage,$(ECO_1_2_DIR),$(ECO_1_2_SCRIPTS),route,$(ECO_1_2_DIR)/connect.odb,$(ECO_1_1_DIR)/final.odb,ECO_PLAN=$(ECO_1_2_PLAN)))
$(eval $(call eco_final,$(ECO_1_2_DIR),$(NETLIST_1_2)))

eco-1.2: $(ECO_1_2_DIR)/final.def $(NETLIST_1_2)

.PHONY: spare-assignment clock-sink-shift spare-reach-left masks
spare-assignment: $(ECO_1_2_PLAN)
	@cat $(ECO_1_2_DIR)/reports/assignment.rpt

# Every sink of the clock leaf nets that gained a pin: arrival shift at both corners
# and hold slack at the fast corner, from release 1.1's and the change's extraction
clock-sink-shift: $(ECO_1_2_DIR)/route.odb
	python3 scripts/clock_sink_shift.py --self-test --plan $(ECO_1_2_PLAN) \
	  --before $(ECO_1_2_DIR)/reports/connect_leaf_sinks_before.csv \
	  --after $(ECO_1_2_DIR)/reports/route_leaf_sinks_after.csv --report $(ECO_1_2_DIR)/reports/clock_sink_shift.rpt

# Logic cells that lost a spare kind within reach once the change took its spares
spare-reach-left: $(ECO_1_2_DIR)/final.def $(SPARE_REACH)
	python3 scripts/spare_coverage.py --self-test --def $(ECO_1_2_DIR)/final.def --reach $(SPARE_REACH) \
	  --used $(ECO_1_2_PLAN) --report $(ECO_1_2_DIR)/reports/spare_reach_left.rpt

# Layers whose shapes differ from release 1.1's GDS: the masks that the change needs
masks: $(ECO_1_2_DIR)/final.def $(ECO_1_1_DIR)/final.def
	klayout -zz -r scripts/compare_gds_layers.py -rd old=$(ECO_1_1_DIR)/final.gds -rd new=$(ECO_1_2_DIR)/final.gds \
	  -rd report=$(ECO_1_2_DIR)/reports/masks.rpt | grep -E '^compare_gds_layers: (self-test|[0-9]+ layers|PASS|FAIL)'
	@grep -q '^compare_gds_layers: .*layers differ' $(ECO_1_2_DIR)/reports/masks.rpt

# Release
# The release whose views are built and signed off: 4.0, the 128-point derivative, by
# default, or the compact derivative of release 2.1 (RELEASE=3.0), release 2.1
# (RELEASE=2.1), release 2.0 (RELEASE=2.0) or one of the 75 MHz releases (RELEASE=1.2,
# RELEASE=1.1, RELEASE=1.0). A 1.x release's layout descends from release 1.0's flow,
# whose stages its own checks read; the later releases' from their own flows.
RELEASE ?= 4.0
RELEASE_FLOW_DIR := $(FLOW_DIR)
RELEASE_SYNTH_DIR := $(SYNTH_DIR)
RELEASE_MARGINS := $(MARGINS)
RELEASE_FUNC_SDC := $(FUNC_SDC)
RELEASE_RC_TABLE := tech/rc_fitted.csv
RELEASE_RC_TCL :=
RELEASE_START :=
# Settings that the own checks' layout sessions take: release 4.0's SRAM views and
# clock trunk layers
RELEASE_LAYOUT_ENV :=
ifeq ($(RELEASE),1.0)
RELEASE_DIR := $(FLOW_DIR)
RELEASE_CONFIG := signoff/cringle_sm.toml
RELEASE_RTL := rtl
RELEASE_NETLIST := $(NETLIST)
else ifeq ($(RELEASE),1.1)
RELEASE_DIR := $(ECO_1_1_DIR)
RELEASE_CONFIG := signoff/cringle_sm_1_1.toml
RELEASE_RTL := $(SRC_1_1)/rtl
RELEASE_NETLIST := $(NETLIST_1_1)
PREVIOUS_RELEASE := 1.0
RELEASE_START := $(FLOW_DIR)/final.def
else ifeq ($(RELEASE),1.2)
RELEASE_DIR := $(ECO_1_2_DIR)
RELEASE_CONFIG := signoff/cringle_sm_1_2.toml
RELEASE_RTL := $(SRC_1_2)/rtl
RELEASE_NETLIST := $(NETLIST_1_2)
PREVIOUS_RELEASE := 1.1
RELEASE_START := $(ECO_1_1_DIR)/final.def
else ifeq ($(RELEASE),2.0)
RELEASE_DIR := $(FLOW_2_0_DIR)
RELEASE_CONFIG := signoff/cringle_sm_90.toml
RELEASE_RTL := $(SRC_2_0)/rtl
RELEASE_NETLIST := $(NETLIST_2_0)
PREVIOUS_RELEASE := 1.2
RELEASE_START := $(ECO_1_2_DIR)/final.def
RELEASE_FLOW_DIR := $(FLOW_2_0_DIR)
RELEASE_SYNTH_DIR := $(SYNTH_2_0_DIR)
RELEASE_MARGINS := $(MARGINS_2_0)
RELEASE_FUNC_SDC := $(FUNC_90_SDC)
RELEASE_RC_TABLE := $(RC_2_0_TABLE)
RELEASE_RC_TCL := $(RC_2_0_TCL)
else ifeq ($(RELEASE),2.1)
RELEASE_DIR := $(FLOW_2_1_DIR)
RELEASE_CONFIG := signoff/cringle_sm_90_lp.toml
RELEASE_RTL := $(SRC_2_1)/rtl
RELEASE_NETLIST := $(NETLIST_2_1)
PREVIOUS_RELEASE := 2.0
RELEASE_START := $(FLOW_2_0_DIR)/final.def
RELEASE_FLOW_DIR := $(FLOW_2_1_DIR)
RELEASE_SYNTH_DIR := $(SYNTH_2_1_DIR)
RELEASE_MARGINS := $(MARGINS_2_1)
RELEASE_FUNC_SDC := $(FUNC_90_SDC)
RELEASE_RC_TABLE := $(RC_2_1_TABLE)
RELEASE_RC_TCL := $(RC_2_1_TCL)
else ifeq ($(RELEASE),3.0)
RELEASE_DIR := $(FLOW_3_0_DIR)
RELEASE_CONFIG := signoff/cringle_sm_90_compact.toml
RELEASE_RTL := $(SRC_2_1)/rtl
RELEASE_NETLIST := $(NETLIST_3_0)
PREVIOUS_RELEASE := 2.1
RELEASE_START := $(FLOW_2_1_DIR)/final.def
RELEASE_FLOW_DIR := $(FLOW_3_0_DIR)
RELEASE_SYNTH_DIR := $(SYNTH_3_0_DIR)
RELEASE_MARGINS := $(MARGINS_3_0)
RELEASE_FUNC_SDC := $(FUNC_90_SDC)
RELEASE_RC_TABLE := $(RC_3_0_TABLE)
RELEASE_RC_TCL := $(RC_3_0_TCL)
else ifeq ($(RELEASE),4.0)
RELEASE_DIR := $(FLOW_4_0_DIR)
RELEASE_CONFIG := signoff/cringle_sm_128.toml
RELEASE_RTL := $(SRC_4_0)/rtl
RELEASE_NETLIST := $(NETLIST_4_0)
PREVIOUS_RELEASE := 3.0
RELEASE_START := $(FLOW_2_1_DIR)/final.def
RELEASE_FLOW_DIR := $(FLOW_4_0_DIR)
RELEASE_SYNTH_DIR := $(SYNTH_4_0_DIR)
RELEASE_MARGINS := $(MARGINS_4_0)
RELEASE_FUNC_SDC := $(FUNC_90_SDC)
RELEASE_RC_TABLE := $(RC_2_1_TABLE)
RELEASE_RC_TCL := $(RC_2_1_TCL)
RELEASE_LAYOUT_ENV := SRAM_SETUP=$(SRAM_1K_SETUP) CLOCK_TRUNK_LAYERS="met3 met4"
else
$(error RELEASE is 4.0, 3.0, 2.1, 2.0, 1.2, 1.1 or 1.0)
endif
VIEWS_DIR := $(BUILD)/views_$(subst .,_,$(RELEASE))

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
	env $(RELEASE_LAYOUT_ENV) FLOW_DIR=$(RELEASE_DIR) TECH_DIR=$(TECH_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW=$(1) \
	  FUNC_SDC=$(RELEASE_FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) STAGE_MARGIN_NS=$(call margin,signoff) THREADS=$(THREADS) \
	  $(call LAYOUT_RUN,$(FLOW_SCRIPTS)/views.tcl) > $(VIEWS_DIR)/views_$(1).log 2>&1 \
	  || { tail -n 30 $(VIEWS_DIR)/views_$(1).log; echo "views: $(1) failed, see $(VIEWS_DIR)/views_$(1).log"; exit 1; }
endef

$(VIEWS_DIR)/cringle_sm_%.lib: $(RELEASE_DIR)/final.def $(FLOW_SCRIPTS)/views.tcl $(RELEASE_FUNC_SDC)
	$(call run_view,$*)
	test -s $@

$(VIEWS_DIR)/cringle_sm_%.sdc: $(RELEASE_DIR)/final.def $(FLOW_SCRIPTS)/views.tcl $(RELEASE_FUNC_SDC) $(SHIFT_SDC)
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
	env $(RELEASE_LAYOUT_ENV) FLOW_DIR=$(RELEASE_DIR) TECH_DIR=$(TECH_DIR) STAGE_MARGIN_NS=$(call margin,signoff) THREADS=$(THREADS) \
	  python3 scripts/check_views.py --views $(VIEWS_DIR) --report $@ --self-test \
	  --readback '$(call LAYOUT_RUN,$(FLOW_SCRIPTS)/views_readback.tcl)' \
	  --compare '$(call LAYOUT_RUN,$(FLOW_SCRIPTS)/views_compare.tcl)' > $(VIEWS_DIR)/views_readback.log 2>&1 \
	  || { grep -E 'FAIL' $(VIEWS_DIR)/views_readback.log; echo "views: read-back failed, see $(VIEWS_DIR)/views_readback.log"; exit 1; }
	@grep -E '^(readback|ports|gds|compare|self-test|views): (PASS|FAIL)' $(VIEWS_DIR)/views_readback.log

views: $(VIEW_FILES) $(VIEWS_DIR)/views_readback.rpt

# Placed layout and stitched netlist for CI
# The export reads the constraints as sign-off does, with no margin and the test
# inputs held, and lists unconstrained endpoints. CI takes release 2.0's flow up to
# its spare cells; release 1.0's export stays for its own checks.
# $(call export_stage,flow folder,last stage,netlist,constraints,stage table,settings,inputs)
define export_stage
$(1)/export.stamp: $(1)/$(2).odb $(7) FORCE
	$$(call stamp,$(FLOW_SCRIPTS)/export.tcl $(FLOW_SHARED) $(1)/$(2).odb $(4) $(SDC_HELPER) $(TECH_FILES) $(7),$(if $(filter-out scan_stitch,$(2)),from=$(2) $(6)) $$(LAYOUT_VERSION))

$(1)/cringle_sm_placed.def: $(1)/export.stamp
	$$(call run_layout,export,signoff,$(FLOW_SCRIPTS)/export.tcl,$(1),$(3),$(4),$(5),EXPORT_STAGE=$(2) $(6))
	test -s $$@
	test -s $(1)/cringle_sm_stitched.v
endef

$(eval $(call export_stage,$(FLOW_DIR),scan_stitch,$(NETLIST),$(FUNC_SDC),$(MARGINS),))
$(eval $(call export_stage,$(FLOW_2_0_DIR),spares,$(NETLIST_2_0),$(FUNC_90_SDC),$(MARGINS_2_0),$(FLOW_2_0_SETTINGS),$(FLOW_2_0_INPUTS)))
$(eval $(call export_stage,$(FLOW_2_1_DIR),sram_gates,$(NETLIST_2_1),$(FUNC_90_SDC),$(MARGINS_2_1),$(FLOW_2_1_SETTINGS),$(FLOW_2_1_INPUTS)))

$(eval $(call export_stage,$(FLOW_3_0_DIR),sram_gates,$(NETLIST_3_0),$(FUNC_90_SDC),$(MARGINS_3_0),$(FLOW_3_0_SETTINGS),$(FLOW_3_0_INPUTS)))
$(eval $(call export_stage,$(FLOW_4_0_DIR),sram_gates,$(NETLIST_4_0),$(FUNC_90_SDC),$(MARGINS_4_0),$(FLOW_4_0_SETTINGS),$(FLOW_4_0_INPUTS)))

# CI takes release 3.0's flow up to its spares and SRAM clock gates
PLACED_DEF := $(FLOW_3_0_DIR)/cringle_sm_placed.def
STITCHED_NETLIST := $(FLOW_3_0_DIR)/cringle_sm_stitched.v
CI_LOGS := $(foreach stage,floorplan power_grid scan_swap global_place scan_stitch spares sram_gates export,$(FLOW_3_0_DIR)/$(stage).log)

ci-flow: $(PLACED_DEF)

ci-flow-log: $(PLACED_DEF)
	$(FLOW_LOG_CHECK) --report $(FLOW_3_0_DIR)/reports/export_check_setup.rpt --final $(FLOW_3_0_DIR)/export.log \
	  --spares spare_ $(CI_LOGS)

ci-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --self-test --plan compact --def $(PLACED_DEF) --netlist $(NETLIST_3_0)

# Equivalence of release 3.0's stitched netlist with its RTL, release 2.1's
equivalence: $(PLACED_DEF) $(NETLIST_3_0)
	$(EQUIVALENCE_RUN) --netlist $(STITCHED_NETLIST) --stages $(SYNTH_2_1_DIR)/stages \
	  --tech $(TECH_DIR) --out $(EQUIVALENCE_DIR) --threads $(THREADS) $(if $(BAND),--band $(BAND)) \
	  $(RTL_2_1)

# Early sign-off on release 3.0's placed layout
early: $(PLACED_DEF)
	signoff run signoff/cringle_sm_90_compact.toml --early $(PLACED_DEF) --out $(EARLY_DIR) -j $(THREADS)

# Release 4.0's placed layout in CI: its flow log, the equivalence of its stitched
# netlist with its RTL, and early sign-off
PLACED_DEF_4_0 := $(FLOW_4_0_DIR)/cringle_sm_placed.def
STITCHED_NETLIST_4_0 := $(FLOW_4_0_DIR)/cringle_sm_stitched.v
CI_LOGS_4_0 := $(foreach stage,floorplan power_grid scan_swap global_place scan_stitch spares sram_gates export,$(FLOW_4_0_DIR)/$(stage).log)
.PHONY: ci-flow-log-4.0 equivalence-4.0 early-4.0

ci-flow-log-4.0: $(PLACED_DEF_4_0)
	$(FLOW_LOG_CHECK) --report $(FLOW_4_0_DIR)/reports/export_check_setup.rpt --final $(FLOW_4_0_DIR)/export.log \
	  --spares spare_ $(CI_LOGS_4_0)

equivalence-4.0: $(PLACED_DEF_4_0) $(NETLIST_4_0)
	$(EQUIVALENCE_RUN) --netlist $(STITCHED_NETLIST_4_0) --stages $(SYNTH_4_0_DIR)/stages \
	  --tech $(TECH_DIR) --sram-setup $(SRAM_1K_SETUP) --out $(BUILD)/equivalence_4_0 --threads $(THREADS) $(RTL_4_0)

early-4.0: $(PLACED_DEF_4_0)
	signoff run signoff/cringle_sm_128.toml --early $(PLACED_DEF_4_0) --out $(BUILD)/early_4_0 -j $(THREADS)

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
SCAN_REPORT ?= $(FLOW_3_0_DIR)/reports/scan_chains.rpt
SIMULATE_TEMPLATE = $(call SIMULATE,{files},{top})

# The netlist's SRAM models: the 2 kbyte macro's unless CHECK_SRAM_MODELS names others
CHECK_SRAM_MODELS ?=
CHECK_SRAM_OPTIONS = $(foreach model,$(CHECK_SRAM_MODELS),--sram-model $(model))

.PHONY: scan-check x-check

# CHECK_INPUT is the layout that the checked netlist comes from: the placed layout of
# CI, or the final layout of a release.
CHECK_INPUT ?= $(PLACED_DEF)

scan-check: $(CHECK_INPUT)
	python3 scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --simulate '$(SIMULATE_TEMPLATE)' --out $(CHECKS_DIR)/scan --self-test $(CHECK_SRAM_OPTIONS)

# The netlist is simulated against the RTL of its own release.
X_NETLIST ?= $(STITCHED_NETLIST)
X_RTL ?= $(SRC_2_1)/rtl

x-check: $(CHECK_INPUT) $(RTL_2_1)
	python3 scripts/reset_x_check.py --netlist $(X_NETLIST) --rtl $(X_RTL) \
	  --simulate '$(SIMULATE_TEMPLATE)' --out $(CHECKS_DIR)/xprop --self-test $(CHECK_SRAM_OPTIONS)

# Release 4.0's stitched netlist for CI, with the 1 kbyte macro's model and its own RTL
SRAM_1K_MODEL := tests/bench_128/sram_model/$(SRAM_1K).v
.PHONY: scan-check-4.0 x-check-4.0

scan-check-4.0: $(PLACED_DEF_4_0)
	python3 scripts/scan_shift_check.py --netlist $(STITCHED_NETLIST_4_0) --report $(FLOW_4_0_DIR)/reports/scan_chains.rpt \
	  --simulate '$(SIMULATE_TEMPLATE)' --out $(CHECKS_DIR)/scan_4_0 --self-test --sram-model $(SRAM_1K_MODEL)

x-check-4.0: $(PLACED_DEF_4_0) $(SRC_4_0)/copied
	python3 scripts/reset_x_check.py --netlist $(STITCHED_NETLIST_4_0) --rtl $(SRC_4_0)/rtl \
	  --simulate '$(SIMULATE_TEMPLATE)' --out $(CHECKS_DIR)/xprop_4_0 --self-test --sram-model $(SRAM_1K_MODEL)

# Sign-off
# The whole run of the sign-off command on the final layout, then the project's own
# checks on the same layout. Every step runs even when an earlier one fails, and the
# target fails if any did.
OWN_CHECKS := scan-check-final x-check-final
ifeq ($(RELEASE),1.1)
OWN_CHECKS += start-check spare-coverage
endif
ifeq ($(RELEASE),1.2)
OWN_CHECKS += start-check start-check-1.1 clock-sink-shift spare-reach-left masks
endif
ifeq ($(RELEASE),2.0)
OWN_CHECKS += start-check start-check-1.1 start-check-1.2 spare-coverage-2.0 rtl-equivalence compare-views
endif
ifeq ($(RELEASE),2.1)
OWN_CHECKS += start-check-2.0 spare-coverage-2.1 rtl-equivalence compare-views gate-probe
endif
ifeq ($(RELEASE),3.0)
OWN_CHECKS += start-check-2.1 spare-coverage-3.0 compare-views gate-probe
endif
ifeq ($(RELEASE),4.0)
OWN_CHECKS += release-digest-4.0 start-check-2.1 start-check-3.0 spare-coverage-4.0 rtl-equivalence gate-probe-4.0 compare-views \
  gate-activity-4.0 stall-depth
RELEASE_SRAM_MODELS := $(SRAM_1K_MODEL)
x-check-final: $(SRC_4_0)/copied
endif

.PHONY: signoff signoff-run scan-check-final x-check-final $(OWN_CHECKS)

signoff: $(RELEASE_DIR)/final.def views
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	echo "signoff: release $(RELEASE), own checks and sign-off command finished with status $$status"; exit $$status

# The frozen check compares the layout with the start that its configuration names.
signoff-run: $(RELEASE_DIR)/final.def $(RELEASE_NETLIST) $(RELEASE_START) sources
	signoff run $(RELEASE_CONFIG) -j $(THREADS) 2>&1 | tee $(BUILD)/signoff_$(RELEASE).log; \
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff_$(RELEASE).log

scan-check-final: $(RELEASE_DIR)/final.def
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(RELEASE_DIR)/cringle_sm_final.v CHECK_INPUT=$(RELEASE_DIR)/final.def \
	  $(if $(RELEASE_SRAM_MODELS),CHECK_SRAM_MODELS="$(RELEASE_SRAM_MODELS)") \
	  SCAN_REPORT=$(if $(filter 1.2,$(RELEASE)),$(ECO_1_2_DIR),$(RELEASE_FLOW_DIR))/reports/scan_chains.rpt

x-check-final: $(RELEASE_DIR)/final.def
	$(MAKE) --no-print-directory x-check X_NETLIST=$(RELEASE_DIR)/cringle_sm_final.v CHECK_INPUT=$(RELEASE_DIR)/final.def \
	  X_RTL=$(RELEASE_RTL) $(if $(RELEASE_SRAM_MODELS),CHECK_SRAM_MODELS="$(RELEASE_SRAM_MODELS)")

# RC correlation and fit
# Sign-off extracts with OpenRCX in OpenROAD, which reads the kit's rules as the
# layout tool's own extraction does not, so the fit and the correlation take
# OpenRCX's extraction of the final DEF.
RC_DIR := $(BUILD)/rc_correlation$(if $(filter 2.0 2.1 3.0 4.0,$(RELEASE)),_$(subst .,_,$(RELEASE)))
RC_RULES_slow := max
RC_RULES_fast := min
RC_CORNERS := slow fast
EXTRACT_RUN = openroad -no_init -no_splash -exit -threads $(THREADS) $(1)
RC_EXTRACTION := $(foreach corner,$(RC_CORNERS),$(RC_DIR)/extracted_$(corner).spef $(RC_DIR)/extracted_layers_$(corner).csv)

.PHONY: rc-extract rc-correlation rc-fit stage-margins layout-figures
OWN_CHECKS += rc-correlation stage-margins layout-figures

$(RC_DIR)/extracted_%.spef: $(RELEASE_FLOW_DIR)/final.def scripts/extract_for_fit.tcl
	@mkdir -p $(@D)
	env $(RELEASE_LAYOUT_ENV) TECH_DIR=$(TECH_DIR) LAYOUT_DEF=$< EXTRACT_SPEF=$@ \
	  EXTRACT_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RC_RULES_$*).calibre \
	  $(call EXTRACT_RUN,scripts/extract_for_fit.tcl) > $(RC_DIR)/extract_$*.log 2>&1 \
	  || { tail -n 20 $(RC_DIR)/extract_$*.log; exit 1; }
	test -s $@

$(RC_DIR)/extracted_layers_%.csv: $(RELEASE_FLOW_DIR)/final.def scripts/extract_for_fit.tcl
	@mkdir -p $(@D)
	env $(RELEASE_LAYOUT_ENV) TECH_DIR=$(TECH_DIR) LAYOUT_DEF=$< EXTRACT_LAYERS=$@ \
	  EXTRACT_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RC_RULES_$*).calibre \
	  $(call EXTRACT_RUN,scripts/extract_for_fit.tcl) > $(RC_DIR)/extract_layers_$*.log 2>&1 \
	  || { tail -n 20 $(RC_DIR)/extract_layers_$*.log; exit 1; }
	@grep '^extract_for_fit:' $(RC_DIR)/extract_layers_$*.log
	test -s $@

rc-extract: $(RC_EXTRACTION)

# $(call correlation_run,stage)
define correlation_run
	env $(RELEASE_LAYOUT_ENV) FLOW_DIR=$(RELEASE_FLOW_DIR) TECH_DIR=$(TECH_DIR) SDC=$(RELEASE_FUNC_SDC) STAGE_MARGIN_NS=$(call margin,signoff,$(RELEASE_MARGINS)) RC_TCL=$(RELEASE_RC_TCL) \
	  CORRELATION_STAGE=$(1) CORRELATION_DIR=$(RC_DIR) CORRELATION_ENDPOINTS=$(RC_DIR)/global_route_endpoint_slack.csv \
	  EXTRACTED_SPEF_SLOW=$(RC_DIR)/extracted_slow.spef EXTRACTED_SPEF_FAST=$(RC_DIR)/extracted_fast.spef \
	  $(call LAYOUT_RUN,scripts/correlation_report.tcl) > $(RC_DIR)/correlation_$(1).log 2>&1 \
	  || { tail -n 20 $(RC_DIR)/correlation_$(1).log; exit 1; }
	@grep '^correlation_report:' $(RC_DIR)/correlation_$(1).log
endef

$(RC_DIR)/global_route_endpoint_slack.csv: $(RELEASE_FLOW_DIR)/global_route.odb $(TECH_DIR)/setup.tcl scripts/correlation_report.tcl $(RELEASE_FUNC_SDC)
	@mkdir -p $(@D)
	$(call correlation_run,global_route)
	test -s $@

$(RC_DIR)/final_endpoint_slack.csv: $(RC_DIR)/global_route_endpoint_slack.csv $(RELEASE_FLOW_DIR)/final.def $(RC_EXTRACTION)
	$(call correlation_run,final)
	test -s $@

rc-correlation: $(RC_DIR)/final_endpoint_slack.csv
	python3 scripts/check_rc_correlation.py --self-test \
	  --estimate $(RC_DIR)/global_route_estimate_layers.csv --extraction $(RC_DIR) \
	  --global-route $(RC_DIR)/global_route_endpoint_slack.csv --extracted $(RC_DIR)/final_endpoint_slack.csv

# Refit the release's table on its current layout (tech/rc_fitted.csv for release 1.x,
# tech/rc_fitted_2_0.csv for release 2.0); make writes the wire estimates from it
rc-fit: $(RC_DIR)/global_route_endpoint_slack.csv $(RC_EXTRACTION)
	python3 tech/fit_rc.py --layout $(RELEASE_FLOW_DIR)/final.def --extraction $(RC_DIR) \
	  --estimate $(RC_DIR)/global_route_estimate_nets.csv --out $(RELEASE_RC_TABLE)

# Final overflow of the release's global route, as a figure
.PHONY: overflow-figure
OWN_CHECKS += overflow-figure

overflow-figure: $(RELEASE_FLOW_DIR)/global_route.odb
	python3 scripts/check_overflow.py --self-test --figure $(RELEASE_FLOW_DIR)/global_route.log

# Clock trunk share outside the trunk layers, on the release's routed layout
# The plan holds every clock net that reaches no register or macro clock pin to
# met3 and met4, with at most 5% of that wire outside them for pin access. Release
# 3.0's layout, whose trunks run 42% on met2, must fail the same check first.
.PHONY: trunk-share
ifeq ($(RELEASE),4.0)
OWN_CHECKS += trunk-share
endif
TRUNK_CHECK_RUN = env TECH_DIR=$(TECH_DIR) SRAM_SETUP=$(2) TRUNK_DB=$(1) TRUNK_LAYERS="met3 met4" \
  TRUNK_MAX_OUTSIDE_PERCENT=5 TRUNK_REPORT=$(3) THREADS=$(THREADS) $(call LAYOUT_RUN,scripts/clock_trunk_layers.tcl)

trunk-share: $(RELEASE_DIR)/final.def $(FLOW_3_0_DIR)/final.def scripts/clock_trunk_layers.tcl
	@mkdir -p $(CHECKS_DIR)/trunk
	$(call TRUNK_CHECK_RUN,$(FLOW_3_0_DIR)/final.odb,,$(CHECKS_DIR)/trunk/release_3_0.csv) > $(CHECKS_DIR)/trunk/release_3_0.log 2>&1 \
	  && { echo "trunk-share: self-test FAIL, release 3.0's trunk on met2 passed"; exit 1; } || true
	grep -q "lies outside met3 met4, over the 5% limit" $(CHECKS_DIR)/trunk/release_3_0.log \
	  || { tail -n 5 $(CHECKS_DIR)/trunk/release_3_0.log; echo "trunk-share: self-test did not end on the limit"; exit 1; }
	@grep -h "clock_trunk_layers: [0-9]* um of trunk wire" $(CHECKS_DIR)/trunk/release_3_0.log
	@echo "trunk-share: self-test PASS, release 3.0's layout fails the limit"
	$(call TRUNK_CHECK_RUN,$(RELEASE_DIR)/final.odb,$(SRAM_1K_SETUP),$(CHECKS_DIR)/trunk/release.csv) > $(CHECKS_DIR)/trunk/release.log 2>&1 \
	  || { grep -h "clock_trunk_layers: .* has \|Error" $(CHECKS_DIR)/trunk/release.log; echo "trunk-share: FAIL"; exit 1; }
	@grep -h "clock_trunk_layers: [0-9]* um of trunk wire\|PASS" $(CHECKS_DIR)/trunk/release.log

# Stage margins and layout figures of the run
stage-margins: $(RELEASE_FLOW_DIR)/final.def
	python3 scripts/check_stage_margins.py --self-test --margins $(RELEASE_MARGINS) --sdc $(RELEASE_FUNC_SDC) \
	  --synthesis $(RELEASE_SYNTH_DIR) --reports $(RELEASE_FLOW_DIR)/reports

layout-figures: $(RELEASE_FLOW_DIR)/final.def
	python3 scripts/report_layout_figures.py --self-test --reports $(RELEASE_FLOW_DIR)/reports

# Small picture of the final layout for the README, committed as runs/layout.png
.PHONY: layout-picture

layout-picture: $(RELEASE_DIR)/final.def
	env $(RELEASE_LAYOUT_ENV) QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH_DIR) LAYOUT_DEF=$(RELEASE_DIR)/final.def \
	  LAYOUT_IMAGE=runs/layout.png LAYOUT_IMAGE_WIDTH=800 \
	  openroad -no_splash -exit flow/layout_image.tcl > $(RELEASE_DIR)/reports/layout_picture.log 2>&1 \
	  || { tail -n 20 $(RELEASE_DIR)/reports/layout_picture.log; exit 1; }
	test -s runs/layout.png

# Placement of each unit on the final layout, read from the DEF by OpenROAD
.PHONY: unit-placement
OWN_CHECKS += unit-placement

unit-placement: $(RELEASE_DIR)/final.def
	env $(RELEASE_LAYOUT_ENV) TECH_DIR=$(TECH_DIR) LAYOUT_DEF=$(RELEASE_DIR)/final.def UNIT_PLACEMENT_REPORT=$(RELEASE_DIR)/reports/final_units.rpt \
	  openroad -no_init -no_splash -exit scripts/report_unit_placement.tcl > $(RELEASE_DIR)/reports/final_units.log 2>&1 \
	  || { tail -n 20 $(RELEASE_DIR)/reports/final_units.log; exit 1; }
	@cat $(RELEASE_DIR)/reports/final_units.rpt

# Mutant proofs
# Outside CI. Each proof runs again on a broken copy, which it must refute.
PROOFS_DIR := $(BUILD)/proofs

.PHONY: mutant-proofs mutant-proofs-4.0

mutant-proofs: $(SRC_2_0)/copied $(SRC_2_1)/copied
	python3 scripts/mutant_proofs.py --out $(PROOFS_DIR)

mutant-proofs-4.0: $(SRC_4_0)/copied
	python3 scripts/mutant_proofs.py --release 4.0 --out $(BUILD)/proofs_4_0

# Directed cases of the odd band cells' cross compares, each mutant applied to a copy
# of the release's RTL
.PHONY: mutant-cases

mutant-cases: $(SRC_2_1)/copied
	python3 scripts/mutant_cases.py --self-test --design design_2_1.json --simulate '$(SIMULATE_TEMPLATE)' \
	  --out $(BUILD)/mutant_cases/release_2_1

# Release 2.0 checks
# The earlier releases' layouts rebuilt to their digests, the spare cells' reach on
# release 2.0's layout, and release 2.0's RTL against release 1.2's.
.PHONY: start-check-1.2 spare-coverage-2.0 timing-classes

start-check-1.2: $(ECO_1_2_DIR)/final.def $(NETLIST_1_2)
	sha256sum -c runs/release_1_2.sha256

# Release 2.0's netlist and layout, the start of any 2.x change
.PHONY: start-check-2.0
start-check-2.0: $(FLOW_2_0_DIR)/final.def $(NETLIST_2_0)
	sha256sum -c runs/release_2_0.sha256

# The spares are laid down before the tree and the repairs, whose new buffers can land
# beyond reach, so release 2.0's final layout gives its reach as a figure.
spare-coverage-2.0: $(FLOW_2_0_DIR)/final.def $(SPARE_REACH)
	python3 scripts/spare_coverage.py --self-test --figure --def $(FLOW_2_0_DIR)/final.def --reach $(SPARE_REACH) \
	  --report $(FLOW_2_0_DIR)/reports/spare_coverage.rpt

# Release 2.1's clock gate assertions, each seen to fail on a broken copy
.PHONY: gate-probe

gate-probe: $(SRC_2_1)/copied
	python3 scripts/gate_assertion_probe.py --source $(SRC_2_1) --simulate '$(SIMULATE_TEMPLATE)' --out $(BUILD)/gate_probe

# Release 4.0's SRAM gates, in the 1 kbyte wrapper, with the derivative's bench
.PHONY: gate-probe-4.0
gate-probe-4.0: $(SRC_4_0)/copied
	python3 scripts/gate_assertion_probe.py --source $(SRC_4_0) --simulate '$(SIMULATE_TEMPLATE)' --out $(BUILD)/gate_probe_4_0 \
	  --sram-wrapper rtl/sram_256x32.sv --sram-module sram_256x32 \
	  --sram-model tests/bench_128/sram_model/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  --bench tests/bench_128/cringle_sm_128_bench_pkg.sv tests/bench_128/cringle_sm_128_tb.sv

# Release 4.0's clock gates against their enables, with a checker bound to the gate cell,
# which the sign-off bench may not hold, and a copy with the array gate held open
.PHONY: gate-activity-4.0
gate-activity-4.0: $(SRC_4_0)/copied
	python3 scripts/gate_activity.py --self-test --simulate '$(SIMULATE_TEMPLATE)' --out $(BUILD)/gate_activity_4_0

# Stalled-sink depth at 256 points on release 2.1's RTL and at 128 on release 4.0's, and
# a copy of release 2.1's with a deeper match queue, which must fail
.PHONY: stall-depth
stall-depth: $(SRC_2_1)/copied $(SRC_4_0)/copied
	python3 scripts/stall_depth.py --self-test --simulate '$(SIMULATE_TEMPLATE)' --out $(BUILD)/stall_depth

# Release 3.0 checks: release 2.1's layout, its frozen start, rebuilt to its digests,
# and the spares' reach on release 3.0's layout
.PHONY: start-check-2.1 spare-coverage-3.0
start-check-2.1: $(FLOW_2_1_DIR)/final.def $(NETLIST_2_1)
	sha256sum -c runs/release_2_1.sha256

spare-coverage-3.0: $(FLOW_3_0_DIR)/final.def $(SPARE_REACH)
	python3 scripts/spare_coverage.py --self-test --figure --def $(FLOW_3_0_DIR)/final.def --reach $(SPARE_REACH) \
	  --report $(FLOW_3_0_DIR)/reports/spare_coverage.rpt

# Release 4.0 checks: release 3.0's layout rebuilt to its digests, and the spares'
# reach on release 4.0's layout
# Release 4.0's layout rebuilt to its recorded digests
.PHONY: release-digest-4.0
release-digest-4.0: $(FLOW_4_0_DIR)/final.def $(NETLIST_4_0)
	sha256sum -c runs/release_4_0.sha256

.PHONY: start-check-3.0 spare-coverage-4.0
start-check-3.0: $(FLOW_3_0_DIR)/final.def $(NETLIST_3_0)
	sha256sum -c runs/release_3_0.sha256

spare-coverage-4.0: $(FLOW_4_0_DIR)/final.def $(SPARE_REACH)
	python3 scripts/spare_coverage.py --self-test --figure --def $(FLOW_4_0_DIR)/final.def --reach $(SPARE_REACH) \
	  --report $(FLOW_4_0_DIR)/reports/spare_coverage.rpt

.PHONY: spare-coverage-2.1
spare-coverage-2.1: $(FLOW_2_1_DIR)/final.def $(SPARE_REACH)
	python3 scripts/spare_coverage.py --self-test --figure --def $(FLOW_2_1_DIR)/final.def --reach $(SPARE_REACH) \
	  --report $(FLOW_2_1_DIR)/reports/spare_coverage.rpt

# Worst slack of each path class at every stage, with release 2.0's constraints
# CLASSES_OF=1.2 times release 1.2's netlist, release 1.0's flow stages that its layout
# descends from and its own final layout, with release 1.x's stage table; CLASSES_OF=2.0
# and CLASSES_OF=2.1 time those releases'.
CLASSES_OF ?= 2.0
ifeq ($(CLASSES_OF),1.2)
CLASSES_NETLIST := $(NETLIST_1_2)
CLASSES_FLOW := $(FLOW_DIR)
CLASSES_FINAL := $(ECO_1_2_DIR)
CLASSES_MARGINS := $(MARGINS)
CLASSES_RC_TCL :=
else ifeq ($(CLASSES_OF),4.0)
CLASSES_NETLIST := $(NETLIST_4_0)
CLASSES_FLOW ?= $(FLOW_4_0_DIR)
CLASSES_FINAL ?= $(FLOW_4_0_DIR)
CLASSES_MARGINS := $(MARGINS_4_0)
CLASSES_RC_TCL := $(RC_4_0_TCL)
CLASSES_ENV := SRAM_SETUP=$(SRAM_1K_SETUP)
else ifeq ($(CLASSES_OF),3.0)
CLASSES_NETLIST := $(NETLIST_3_0)
CLASSES_FLOW ?= $(FLOW_3_0_DIR)
CLASSES_FINAL ?= $(FLOW_3_0_DIR)
CLASSES_MARGINS := $(MARGINS_3_0)
CLASSES_RC_TCL := $(RC_3_0_TCL)
else ifeq ($(CLASSES_OF),2.1)
CLASSES_NETLIST := $(NETLIST_2_1)
CLASSES_FLOW := $(FLOW_2_1_DIR)
CLASSES_FINAL := $(FLOW_2_1_DIR)
CLASSES_MARGINS := $(MARGINS_2_1)
CLASSES_RC_TCL := $(RC_2_1_TCL)
else
CLASSES_NETLIST := $(NETLIST_2_0)
CLASSES_FLOW := $(FLOW_2_0_DIR)
CLASSES_FINAL := $(FLOW_2_0_DIR)
CLASSES_MARGINS := $(MARGINS_2_0)
CLASSES_RC_TCL := $(RC_2_0_TCL)
endif
CLASSES_DIR ?= $(BUILD)/timing_classes_$(subst .,_,$(CLASSES_OF))

# A trial layout is judged at global route: CLASSES_UPTO=global_route times the
# stages up to it alone.
CLASSES_UPTO ?= final
CLASS_STAGES := synthesis placement clock_tree global_route $(if $(filter final,$(CLASSES_UPTO)),detailed_route final)
CLASSES_LAST := $(if $(filter final,$(CLASSES_UPTO)),$(CLASSES_FLOW)/detailed_route.odb $(CLASSES_FINAL)/final.def,$(CLASSES_FLOW)/global_route.odb)

# $(call time_classes,mode,constraints,stage,margin row,wires,clocks,inputs)
define time_classes
	env FLOW_DIR=$(CLASSES_DIR) TECH_DIR=$(TECH_DIR) SDC=$(2) STAGE_MARGIN_NS=$(call margin,$(4),$(CLASSES_MARGINS)) \
	  CLASS_MODE=$(1) CLASS_STAGE=$(3) CLASS_PARASITICS=$(5) CLASS_CLOCKS=$(6) CLASS_REPORT=$(CLASSES_DIR)/$(1)_$(3).csv $(7) RC_TCL=$(CLASSES_RC_TCL) $(CLASSES_ENV) \
	  $(call LAYOUT_RUN,scripts/timing_classes.tcl) > $(CLASSES_DIR)/$(1)_$(3).log 2>&1 \
	  || { tail -n 20 $(CLASSES_DIR)/$(1)_$(3).log; echo "timing-classes: $(1) $(3) failed"; exit 1; }
endef

# $(call time_stages,mode,constraints)
define time_stages
	$(call time_classes,$(1),$(2),synthesis,synthesis,none,ideal,CLASS_UNSTITCHED=1 CLASS_NETLIST=$(CLASSES_NETLIST))
	$(call time_classes,$(1),$(2),placement,placement,placement,ideal,CLASS_DB=$(CLASSES_FLOW)/detail_place.odb)
	$(call time_classes,$(1),$(2),clock_tree,clock_tree,placement,propagated,CLASS_DB=$(CLASSES_FLOW)/clock_tree.odb)
	$(call time_classes,$(1),$(2),global_route,global_route,global_route,propagated,CLASS_DB=$(CLASSES_FLOW)/global_route.odb)
	$(if $(filter final,$(CLASSES_UPTO)),$(call time_classes,$(1),$(2),detailed_route,detailed_route,spef,propagated,CLASS_DB=$(CLASSES_FLOW)/detailed_route.odb \
	  CLASS_SPEF_SLOW=$(CLASSES_FLOW)/detailed_route_slow.spef CLASS_SPEF_FAST=$(CLASSES_FLOW)/detailed_route_fast.spef))
	$(if $(filter final,$(CLASSES_UPTO)),$(call time_classes,$(1),$(2),final,signoff,spef,propagated,CLASS_DB=$(CLASSES_FINAL)/final.odb \
	  CLASS_SPEF_SLOW=$(CLASSES_FINAL)/final_slow.spef CLASS_SPEF_FAST=$(CLASSES_FINAL)/final_fast.spef))
	python3 scripts/timing_classes_table.py --self-test --mode $(1) --out $(CLASSES_DIR)/classes_$(1).rpt \
	  $(foreach stage,$(CLASS_STAGES),$(CLASSES_DIR)/$(1)_$(stage).csv)
endef

timing-classes: $(CLASSES_NETLIST) $(CLASSES_LAST) scripts/timing_classes.tcl
	@mkdir -p $(CLASSES_DIR)
	$(call time_stages,func,$(FUNC_90_SDC))
	$(call time_stages,shift,$(SHIFT_SDC))

# Equivalence of two RTL releases
# The new RTL is synthesized as release 2.0 is, and that netlist is proved equal to the
# old RTL and to the new one, register by register. The old RTL is synthesized the same
# way for its register record, which must match the new one bit by bit and by name.
# Release 2.1 against 2.0 by default; RTL_OLD_DIR=$(SRC_1_2)/rtl RTL_NEW_DIR=$(SRC_2_0)/rtl
# proves release 2.0's change.
# Release 4.0's RTL is proved at 256 points against release 2.1's, whose RTL release
# 3.0 shares.
ifeq ($(RELEASE),4.0)
RTL_OLD_DIR ?= $(SRC_2_1)/rtl
RTL_NEW_ROW_POINTS ?= 256
endif
RTL_OLD_DIR ?= $(SRC_$(subst .,_,$(PREVIOUS_RELEASE)))/rtl
RTL_NEW_DIR ?= $(SRC_$(subst .,_,$(RELEASE)))/rtl
RTL_EQUIVALENCE_SDC ?= $(FUNC_90_SDC)
RTL_EQUIVALENCE_MARGINS ?= $(MARGINS_2_0)
RTL_EQUIVALENCE_DIR ?= $(BUILD)/rtl_equivalence

# $(call rtl_synthesis,RTL folder,output folder,ROW_POINTS or nothing)
define rtl_synthesis
	test -n "$$(ls $(1)/*.sv)"
	rm -rf $(2) && mkdir -p $(2)
	env TECH_DIR=$(TECH_DIR) SYNTH_DIR=$(2) SDC=$(RTL_EQUIVALENCE_SDC) RTL_FILES="$$(ls $(1)/*.sv)" BAND=$(BAND) ROW_POINTS=$(3) \
	  STAGE_MARGIN_NS=$(call margin,synthesis,$(RTL_EQUIVALENCE_MARGINS)) THREADS=$(THREADS) \
	  $(SYNTHESIZE) 2>&1 | tee $(2)/synth.log | grep -E '^synth:|FLOW-04|ERROR'
	test -s $(2)/cringle_sm.v
endef

# A release's folder is copied first; any other folder is taken as it stands.
# RTL_NEW_ROW_POINTS elaborates the new RTL at that row length, for release 4.0's RTL
# at 256 against release 2.1's; its macros then sit in the generate scope memories.
.PHONY: rtl-equivalence
rtl-equivalence: $(TECH_DIR)/setup.tcl \
  $(filter $(SRC_1_1)/copied $(SRC_1_2)/copied $(SRC_2_0)/copied $(SRC_2_1)/copied $(SRC_4_0)/copied,$(patsubst %/rtl,%/copied,$(RTL_OLD_DIR) $(RTL_NEW_DIR)))
	@echo "rtl-equivalence: $(RTL_NEW_DIR) against $(RTL_OLD_DIR), $(THREADS) threads"
	$(call rtl_synthesis,$(RTL_OLD_DIR),$(RTL_EQUIVALENCE_DIR)/synth_old)
	$(call rtl_synthesis,$(RTL_NEW_DIR),$(RTL_EQUIVALENCE_DIR)/synth_new,$(RTL_NEW_ROW_POINTS))
	$(RTL_EQUIVALENCE_RUN) --old-rtl $(RTL_OLD_DIR)/*.sv --old-stages $(RTL_EQUIVALENCE_DIR)/synth_old/stages \
	  --new-rtl $(RTL_NEW_DIR)/*.sv --netlist $(RTL_EQUIVALENCE_DIR)/synth_new/cringle_sm.v \
	  --stages $(RTL_EQUIVALENCE_DIR)/synth_new/stages --tech $(TECH_DIR) \
	  --out $(RTL_EQUIVALENCE_DIR)/proof --threads $(THREADS) $(if $(BAND),--band $(BAND)) \
	  $(if $(RTL_NEW_ROW_POINTS),--row-points $(RTL_NEW_ROW_POINTS) --new-scope memories)

# Power over activity windows
# The final netlist runs the bench's workload and back-to-back tests in the simulator,
# and the layout is timed for power at the typical corner over the whole workload run,
# its rows at the video rate and the rows back to back. POWER_RELEASE names the
# release (1.2, 2.0, 2.1, 3.0 or 4.0); another layout gives POWER_LAYOUT and the rest itself.
# The 90 MHz releases price a leaner clock tree by release 1.2's, so POWER_RELEASE=1.2
# runs first.
POWER_RELEASE ?= $(RELEASE)
ifeq ($(POWER_RELEASE),1.2)
POWER_LAYOUT ?= $(ECO_1_2_DIR)
POWER_PERIOD ?= 13.333
POWER_SOURCE ?= $(SRC_1_2)
POWER_REFERENCE ?= cringle_sm_1_2
POWER_LIMITS ?= signoff/cringle_sm.limits.toml
else ifeq ($(POWER_RELEASE),2.0)
POWER_LAYOUT ?= $(FLOW_2_0_DIR)
POWER_PERIOD ?= 11.111
POWER_SOURCE ?= $(SRC_2_0)
POWER_REFERENCE ?= cringle_sm_90
POWER_LIMITS ?= signoff/cringle_sm_90.limits.toml
POWER_BASELINE ?= $(BUILD)/power_1_2
else ifeq ($(POWER_RELEASE),3.0)
POWER_LAYOUT ?= $(FLOW_3_0_DIR)
POWER_PERIOD ?= 11.111
POWER_SOURCE ?= $(SRC_2_1)
POWER_REFERENCE ?= cringle_sm_90_compact
POWER_LIMITS ?= signoff/cringle_sm_90_compact.limits.toml
POWER_BASELINE ?= $(BUILD)/power_1_2
else ifeq ($(POWER_RELEASE),2.1)
POWER_LAYOUT ?= $(FLOW_2_1_DIR)
POWER_PERIOD ?= 11.111
POWER_SOURCE ?= $(SRC_2_1)
POWER_REFERENCE ?= cringle_sm_90_lp
POWER_LIMITS ?= signoff/cringle_sm_90_lp.limits.toml
POWER_BASELINE ?= $(BUILD)/power_1_2
else ifeq ($(POWER_RELEASE),4.0)
POWER_LAYOUT ?= $(FLOW_4_0_DIR)
POWER_PERIOD ?= 11.111
POWER_SOURCE ?= $(SRC_4_0)
POWER_BENCH ?= $(SRC_4_0)/tests/bench_128
POWER_BENCH_FILES ?= cringle_sm_128_bench_pkg.sv cringle_sm_128_tb.sv
POWER_SRAM_MASTER ?= $(SRAM_1K)
POWER_SRAM_MODEL ?= $(POWER_BENCH)/sram_model/$(SRAM_1K).v
POWER_SRAM_SETUP ?= $(SRAM_1K_SETUP)
POWER_REFERENCE ?= cringle_sm_128
# The sign-off's power window of release 4.0 ends with the workload's video-rate rows
POWER_REFERENCE_END ?= video_rows_end_ns
POWER_LIMITS ?= signoff/cringle_sm_128.limits.toml
POWER_BASELINE ?= $(BUILD)/power_1_2
endif
POWER_BENCH ?= $(POWER_SOURCE)/tb
POWER_SRAM_OPTIONS = $(if $(POWER_BENCH_FILES),--bench-files $(POWER_BENCH_FILES)) \
  $(if $(POWER_SRAM_MASTER),--sram-master $(POWER_SRAM_MASTER)) $(if $(POWER_SRAM_MODEL),--sram-model $(POWER_SRAM_MODEL)) \
  $(if $(POWER_SRAM_SETUP),--sram-setup $(POWER_SRAM_SETUP))
POWER_NETLIST ?= $(POWER_LAYOUT)/cringle_sm_final.v
POWER_SPEF ?= $(POWER_LAYOUT)/final_typical.spef
POWER_OUT ?= $(BUILD)/power_$(subst .,_,$(POWER_RELEASE))
POWER_RUN = openroad -no_init -no_splash -exit -threads $(THREADS) $(1)

# The bench is read from the release's source copy.
.PHONY: power-windows
power-windows: $(POWER_SOURCE)/copied $(POWER_LAYOUT)/final.def $(POWER_SRAM_SETUP)
	python3 scripts/power_windows.py --self-test --def $(POWER_LAYOUT)/final.def --netlist $(POWER_NETLIST) \
	  --spef $(POWER_SPEF) --period $(POWER_PERIOD) --bench $(POWER_BENCH) --reference $(POWER_REFERENCE) \
	  --limits $(POWER_LIMITS) --tech $(TECH_DIR) --simulate '$(SIMULATE_TEMPLATE)' \
	  --layout-run '$(call POWER_RUN,scripts/power_windows.tcl)' $(if $(POWER_BASELINE),--baseline $(POWER_BASELINE)) \
	  --out $(POWER_OUT) $(POWER_SRAM_OPTIONS) $(if $(POWER_REFERENCE_END),--reference-end $(POWER_REFERENCE_END))
