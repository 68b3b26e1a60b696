SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
SYNTH_KEEP_MIN ?= 0
PLATFORM_DIR := build/platform/asap7
PLATFORM_STAMP := $(PLATFORM_DIR)/.manifest.sum
HASH_DIR := build/hash
LANE_DIR ?= build/flow-lane
TOP_DIR ?= build/flow-top
ABSTRACT_DIR := $(LANE_DIR)/abstract
CORNERS := SS TT FF

include tools/tools.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
LANE_RTL ?= $(call design_files,vls_lane)
TOP_RTL ?= $(call design_files,vls_top)

.PHONY: all setup check-withdrawn synth-lane place-lane lane-abstract synth-top place-top early \
	check-floorplan check-floorplan-lane check-floorplan-top test-check-floorplan early-lane early-top \
	bench model signoff ci FORCE
all: place-lane lane-abstract place-top

# CONTENT HASHES
# A stage depends on the hashes of its inputs, and a hash file is rewritten only when the content moves.
hashed = $(patsubst %,$(HASH_DIR)/%.sha256,$(1))
$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

# Make variables that change a result are written to a file that is rewritten only when they move
$(LANE_DIR)/synth.vars $(TOP_DIR)/synth.vars: FORCE
	@mkdir -p $(@D)
	@echo 'SYNTH_KEEP_MIN=$(SYNTH_KEEP_MIN)' | cmp -s - $@ || echo 'SYNTH_KEEP_MIN=$(SYNTH_KEEP_MIN)' > $@

# PLATFORM
setup:
	flow/platform.sh $(PLATFORM_DIR)

$(PLATFORM_STAMP): $(call hashed,flow/platform.sh)
	flow/platform.sh $(PLATFORM_DIR)
	touch $@

check-withdrawn: $(call hashed,$(PLATFORM_STAMP) scripts/check_withdrawn.tcl tests/cases/withdrawn_macro.v)
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init scripts/check_withdrawn.tcl 2>&1 | tail -1; \
	exit $${PIPESTATUS[0]}

# SYNTHESIS
$(LANE_DIR)/1_synth.v: $(call hashed,$(PLATFORM_STAMP) $(LANE_DIR)/synth.vars) \
		$(call hashed,$(LANE_RTL) tools/synth.tcl constraints/vls_lane.func.sdc constraints/derates.sdc)
	$(call run_synth,vls_lane,$(LANE_RTL),constraints/vls_lane.func.sdc,$(LANE_DIR),,)
	cp $(LANE_DIR)/synth.v $@

$(TOP_DIR)/1_synth.v: $(call hashed,$(PLATFORM_STAMP) $(TOP_DIR)/synth.vars) $(call hashed,$(ABSTRACT_DIR)/vls_lane_SS.lib) \
		$(call hashed,$(TOP_RTL) tools/synth.tcl constraints/vls_top.func.sdc constraints/derates.sdc)
	$(call run_synth,vls_top,$(TOP_RTL),constraints/vls_top.func.sdc,$(TOP_DIR),vls_lane,$(ABSTRACT_DIR)/vls_lane_SS.lib)
	cp $(TOP_DIR)/synth.v $@

synth-lane: $(LANE_DIR)/1_synth.v
synth-top: $(TOP_DIR)/1_synth.v

# LAYOUT TO GLOBAL PLACEMENT
# $(call layout_stages,DIR,DESIGN,BLOCK_VIEWS,BLOCK_VIEW_HASHES)
FLOW_COMMON := flow/load.tcl flow/settings/asap7.tcl
define layout_stages
$(1)/2_floorplan.odb: $(call hashed,$(1)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) flow/settings/$(2).tcl) $(4)
	$$(call run_layout,flow/floorplan.tcl,$(2),$(1),$(1)/2_floorplan.log,$(3))
$(1)/3_macros.odb: $(call hashed,$(1)/2_floorplan.odb flow/macros.tcl $(FLOW_COMMON) flow/settings/$(2).tcl)
	$$(call run_layout,flow/macros.tcl,$(2),$(1),$(1)/3_macros.log,$(3))
$(1)/4_pins.odb: $(call hashed,$(1)/3_macros.odb flow/pins.tcl $(FLOW_COMMON) flow/settings/$(2).tcl)
	$$(call run_layout,flow/pins.tcl,$(2),$(1),$(1)/4_pins.log,$(3))
$(1)/5_pdn.odb: $(call hashed,$(1)/4_pins.odb flow/pdn.tcl $(FLOW_COMMON) flow/settings/$(2).tcl)
	$$(call run_layout,flow/pdn.tcl,$(2),$(1),$(1)/5_pdn.log,$(3))
$(1)/6_scan.odb: $(call hashed,$(1)/5_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON) flow/settings/$(2).tcl)
	$$(call run_layout,flow/scan_swap.tcl,$(2),$(1),$(1)/6_scan.log,$(3))
$(1)/7_place.odb $(1)/7_place.def &: $(call hashed,$(1)/6_scan.odb flow/place.tcl $(FLOW_COMMON) flow/settings/$(2).tcl) $(4)
	$$(call run_layout,flow/place.tcl,$(2),$(1),$(1)/7_place.log,$(3))
endef
$(eval $(call layout_stages,$(LANE_DIR),vls_lane,,))
$(eval $(call layout_stages,$(TOP_DIR),vls_top,$(ABSTRACT_DIR),$(call hashed,$(ABSTRACT_DIR)/vls_lane.lef $(ABSTRACT_DIR)/vls_lane_SS.lib)))

place-lane: $(LANE_DIR)/7_place.def
place-top: $(TOP_DIR)/7_place.def

# LANE ABSTRACT
# Timing views come from an SDC without driving cells, one corner a session.
$(LANE_DIR)/abstract.sdc: $(call hashed,constraints/vls_lane.func.sdc)
	grep -v '^[[:space:]]*set_driving_cell' constraints/vls_lane.func.sdc > $@

ABSTRACT_INPUTS := $(call hashed,$(LANE_DIR)/7_place.odb $(LANE_DIR)/abstract.sdc flow/abstract.tcl $(FLOW_COMMON))
$(ABSTRACT_DIR)/vls_lane_SS.lib $(ABSTRACT_DIR)/vls_lane.lef &: $(ABSTRACT_INPUTS)
	$(call run_layout,flow/abstract.tcl,vls_lane,$(LANE_DIR),$(LANE_DIR)/abstract_SS.log,,SS)
$(ABSTRACT_DIR)/vls_lane_TT.lib: $(ABSTRACT_INPUTS)
	$(call run_layout,flow/abstract.tcl,vls_lane,$(LANE_DIR),$(LANE_DIR)/abstract_TT.log,,TT)
$(ABSTRACT_DIR)/vls_lane_FF.lib: $(ABSTRACT_INPUTS)
	$(call run_layout,flow/abstract.tcl,vls_lane,$(LANE_DIR),$(LANE_DIR)/abstract_FF.log,,FF)

lane-abstract: $(ABSTRACT_DIR)/vls_lane.lef $(foreach corner,$(CORNERS),$(ABSTRACT_DIR)/vls_lane_$(corner).lib)

# CHECKS
check_floorplan = env DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(2) BLOCK_VIEWS="$(3)" \
	DEF=$(or $(4),$(2)/7_place.def) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 \
	| grep -v '^\[INFO ODB' | tee $(2)/check_floorplan.log; exit $${PIPESTATUS[0]}

check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE_DIR)/7_place.def
	$(call check_floorplan,vls_lane,$(LANE_DIR),)

check-floorplan-top: $(TOP_DIR)/7_place.def
	$(call check_floorplan,vls_top,$(TOP_DIR),$(ABSTRACT_DIR))

# The check must fail on a copy of the lane whose first mirrored memory is turned back to R0
test-check-floorplan: $(LANE_DIR)/7_place.def
	awk '!done && /fakeram7_256x32 \+ FIXED .* FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' $< \
		> $(LANE_DIR)/bad_orientation.def
	if env DESIGN=vls_lane PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(LANE_DIR) DEF=$(LANE_DIR)/bad_orientation.def \
		openroad -exit -no_init scripts/check_floorplan.tcl > $(LANE_DIR)/bad_orientation.log 2>&1; then \
		echo "test-check-floorplan: the check passed a memory in the wrong orientation" >&2; exit 1; fi
	grep '^FAIL orientation' $(LANE_DIR)/bad_orientation.log

early: early-lane early-top

early-lane: $(LANE_DIR)/7_place.def
	signoff run signoff/vls_lane.toml --early $(LANE_DIR)/7_place.def

early-top: $(TOP_DIR)/7_place.def
	signoff run signoff/vls_top.toml --early $(TOP_DIR)/7_place.def

# LATER STAGES
# Placeholders for the testbench, the reference model, the whole sign-off run and the CI entry point.
bench model signoff ci:
	@echo "make $@: not defined yet" >&2; exit 1

FORCE:
