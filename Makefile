SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
PYTHON_EXE ?= python3
SYNTH_KEEP_MIN ?= 0
PLATFORM_DIR := build/platform/asap7
PLATFORM_STAMP := $(PLATFORM_DIR)/.manifest.sum
HASH_DIR := build/hash
LANE_DIR ?= build/flow-lane
TOP_DIR ?= build/flow-top
ABSTRACT_DIR := $(LANE_DIR)/abstract
BACKEND_LANE_DIR ?= build/backend-lane
BACKEND_TOP_DIR ?= build/backend-top
CORNERS := SS TT FF

# Release 2.2 is a metal-only change of release 2.1's routed top (flow/change.mk): the top's finish stage takes
# the routed change, its chain file is 2.1's with the spare flop stitched in, and the checks of the finished top
# read the change list, which must exist
CHANGE_LIST ?= flow/settings/vls_top_changes.txt
TOP_CHANGES = --changes $(CHANGE_LIST)
TOP_ROUTED_STAGE = 13_change_route
TOP_CHAINS_FINAL = $(BACKEND_TOP_DIR)/scan_chains_change.txt

include tools/tools.mk

# The layout of both grades is built to the constraints of the faster one
LANE_SDC := constraints/vls_lane_1ghz.func.sdc
TOP_SDC := constraints/vls_top_1ghz.func.sdc

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

LANE_RTL ?= $(call design_files,vls_lane)
TOP_RTL ?= $(call design_files,vls_top)

.PHONY: check-scan-rule test-scan-rule check-spares-top test-spare-checks
.PHONY: model model-check test-model-overlaps bench four-state bench-verilator coverage test-spill-assertions \
	test-delivery-checks prove-spill test-prove-spill prove-spill-free-gaps signoff-function ci signoff signoff-lane-whole \
	signoff-top-whole check-size \
	test-check-size size-report test-size-report
.PHONY: all setup check-withdrawn synth-lane place-lane lane-abstract synth-top place-top early \
	check-floorplan check-floorplan-lane check-floorplan-top test-check-floorplan early-lane early-top \
	equiv-lane test-equiv test-flow-checks pictures test-change-picture ci-flow bench model signoff ci FORCE \
	synth-paths-top equiv-handshake test-equiv-handshake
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
		$(call hashed,$(LANE_RTL) tools/synth.tcl $(LANE_SDC) constraints/derates.sdc)
	$(call run_synth,vls_lane,$(LANE_RTL),$(LANE_SDC),$(LANE_DIR),,)
	cp $(LANE_DIR)/synth.v $@

$(TOP_DIR)/1_synth.v: $(call hashed,$(PLATFORM_STAMP) $(TOP_DIR)/synth.vars) $(call hashed,$(ABSTRACT_DIR)/vls_lane_SS.lib) \
		$(call hashed,$(TOP_RTL) tools/synth.tcl $(TOP_SDC) constraints/derates.sdc)
	$(call run_synth,vls_top,$(TOP_RTL),$(TOP_SDC),$(TOP_DIR),vls_lane,$(ABSTRACT_DIR)/vls_lane_SS.lib)
	cp $(TOP_DIR)/synth.v $@

synth-lane: $(LANE_DIR)/1_synth.v
synth-top: $(TOP_DIR)/1_synth.v

# The top's worst paths after synthesis from the handshake inputs and through the lanes' credit returns
HANDSHAKE_PORTS := instr_valid result_ready load_valid store_ready
$(TOP_DIR)/synth_handshake.txt: $(TOP_DIR)/1_synth.v $(call hashed,tools/synth_paths.tcl)
	$(call run_synth_paths,vls_top,$<,$(TOP_SDC),$(ABSTRACT_DIR)/vls_lane_SS.lib,$(HANDSHAKE_PORTS),u_lane*/credit_return,$@)

synth-paths-top: $(TOP_DIR)/synth_handshake.txt

# LAYOUT TO GLOBAL PLACEMENT
# $(call layout_stages,DIR,DESIGN,BLOCK_VIEWS,BLOCK_VIEW_HASHES)
FLOW_COMMON := flow/load.tcl flow/settings/asap7.tcl flow/settings/outline.tcl
define layout_stages
$(1)/2_floorplan.odb: $(call hashed,$(1)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) flow/settings/$(2).tcl) $(4)
	$$(call run_layout,flow/floorplan.tcl,$(2),$(1),$(1)/2_floorplan.log,$(3))
$(1)/3_macros.odb: $(call hashed,$(1)/2_floorplan.odb flow/macros.tcl $(FLOW_COMMON) flow/settings/$(2).tcl)
	$$(call run_layout,flow/macros.tcl,$(2),$(1),$(1)/3_macros.log,$(3))
$(1)/4_pins.odb: $(call hashed,$(1)/3_macros.odb flow/pins.tcl $(FLOW_COMMON) flow/settings/$(2).tcl $(wildcard flow/settings/$(2)_pins.tcl))
	$$(call run_layout,flow/pins.tcl,$(2),$(1),$(1)/4_pins.log,$(3))
$(1)/5_pdn.odb: $(call hashed,$(1)/4_pins.odb flow/pdn.tcl $(FLOW_COMMON) flow/settings/$(2).tcl)
	$$(call run_layout,flow/pdn.tcl,$(2),$(1),$(1)/5_pdn.log,$(3))
$(1)/6_scan.odb: $(call hashed,$(1)/5_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON) flow/settings/$(2).tcl)
	$$(call run_layout,flow/scan_swap.tcl,$(2),$(1),$(1)/6_scan.log,$(3))
$(1)/6_spares.odb $(1)/spares.txt &: $(call hashed,$(1)/6_scan.odb flow/spares.tcl $(FLOW_COMMON) flow/settings/$(2).tcl)
	$$(call run_layout,flow/spares.tcl,$(2),$(1),$(1)/6_spares.log,$(3))
$(1)/7_place.odb $(1)/7_place.def $(1)/7_place.v &: $(call hashed,$(1)/6_spares.odb flow/place.tcl $(FLOW_COMMON) flow/settings/$(2).tcl) $(4)
	$$(call run_layout,flow/place.tcl,$(2),$(1),$(1)/7_place.log,$(3))
endef
$(eval $(call layout_stages,$(LANE_DIR),vls_lane,,))
$(eval $(call layout_stages,$(TOP_DIR),vls_top,$(ABSTRACT_DIR),$(call hashed,$(ABSTRACT_DIR)/vls_lane.lef $(ABSTRACT_DIR)/vls_lane_SS.lib)))

place-lane: $(LANE_DIR)/7_place.def
place-top: $(TOP_DIR)/7_place.def

# LANE ABSTRACT
# Timing views come from an SDC without driving cells, one corner a session.
$(LANE_DIR)/abstract.sdc: $(call hashed,$(LANE_SDC))
	grep -v '^[[:space:]]*set_driving_cell' $(LANE_SDC) > $@

# The placed lane's chains are stitched before its views are written, because the top's tail registers time
# the lanes' scan outputs in both modes.
$(LANE_DIR)/8_stitch.odb: $(call hashed,$(LANE_DIR)/7_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) flow/settings/vls_lane.tcl)
	$(call run_layout,flow/scan_stitch.tcl,vls_lane,$(LANE_DIR),$(LANE_DIR)/8_stitch.log,)

ABSTRACT_INPUTS := $(call hashed,$(LANE_DIR)/8_stitch.odb $(LANE_DIR)/abstract.sdc flow/abstract.tcl $(FLOW_COMMON))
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

# The check must fail on a lane whose first mirrored memory is turned back to R0, on a lane whose
# synthesized area has grown by 10%, on a lane whose first spare island is moved into the row under its first pin
# and on one with a spare gate's input untied, and on a top with a wider die, lane 3 moved 3 um east and a
# permute memory in the strip
CHECKS_DIR := build/flow-checks
BAD_LANE_DIR := $(CHECKS_DIR)/floorplan-lane
BAD_TOP_DIR := $(CHECKS_DIR)/floorplan-top

# $(call floorplan_must_fail,DESIGN,FLOW_DIR,DEF,BLOCK_VIEWS,LOG)
floorplan_must_fail = if env DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(2) DEF=$(3) BLOCK_VIEWS="$(4)" \
		openroad -exit -no_init scripts/check_floorplan.tcl > $(5) 2>&1; then \
		echo "test-check-floorplan: the check passed $(3)" >&2; exit 1; fi

test-check-floorplan: $(LANE_DIR)/7_place.def $(TOP_DIR)/7_place.def
	rm -rf $(BAD_LANE_DIR) $(BAD_TOP_DIR)
	mkdir -p $(BAD_LANE_DIR) $(BAD_TOP_DIR)
	awk '!done && /fakeram7_256x32 \+ FIXED .* FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' $< \
		> $(BAD_LANE_DIR)/bad_orientation.def
	awk '{ printf "cell_area %.3f\n", 1.10 * $$2 }' $(LANE_DIR)/2_floorplan.area > $(BAD_LANE_DIR)/2_floorplan.area
	awk '/^DIEAREA/ { $$7 += 40000 } \
		/^ *- u_lane3 / { $$7 += 3000 } \
		/^ *- u_permute[^ ]*u_low fakeram7_256x32 / && !moved { $$8 = 10000; moved = 1 } { print }' \
		$(TOP_DIR)/7_place.def > $(BAD_TOP_DIR)/bad_top.def
	$(call floorplan_must_fail,vls_lane,$(LANE_DIR),$(BAD_LANE_DIR)/bad_orientation.def,,$(BAD_LANE_DIR)/bad_orientation.log)
	grep '^FAIL orientation' $(BAD_LANE_DIR)/bad_orientation.log
	$(call floorplan_must_fail,vls_lane,$(BAD_LANE_DIR),$<,,$(BAD_LANE_DIR)/bad_area.log)
	grep '^FAIL utilization' $(BAD_LANE_DIR)/bad_area.log
	awk 'NR == FNR { if (/^PINS/) pins = 1; if (pins && !x && match($$0, /PLACED \( [0-9]+ /)) x = substr($$0, RSTART + 9, RLENGTH - 10); next } \
		/^ *- spare_000_/ && $$5 == "FIXED" { if (!first) first = $$7; $$7 = x + $$7 - first; $$8 = 1080 } { print }' \
		$< $< > $(BAD_LANE_DIR)/spare_in_pin_row.def
	$(call floorplan_must_fail,vls_lane,$(LANE_DIR),$(BAD_LANE_DIR)/spare_in_pin_row.def,,$(BAD_LANE_DIR)/spare_in_pin_row.log)
	grep '^FAIL spare_keepouts .*spare_000 in the pins of the lane' $(BAD_LANE_DIR)/spare_in_pin_row.log
	sed 's/ ( spare_000_nand2 A )//' $< > $(BAD_LANE_DIR)/spare_untied.def
	! cmp -s $< $(BAD_LANE_DIR)/spare_untied.def
	$(call floorplan_must_fail,vls_lane,$(LANE_DIR),$(BAD_LANE_DIR)/spare_untied.def,,$(BAD_LANE_DIR)/spare_untied.log)
	grep '^FAIL spare_ties .*spare_000 nand2/A' $(BAD_LANE_DIR)/spare_untied.log
	cp $(TOP_DIR)/2_floorplan.area $(BAD_TOP_DIR)/
	$(call floorplan_must_fail,vls_top,$(BAD_TOP_DIR),$(BAD_TOP_DIR)/bad_top.def,$(ABSTRACT_DIR),$(BAD_TOP_DIR)/bad_top.log)
	grep -E '^FAIL (outline|lane_channels|strip_free|aspect)' $(BAD_TOP_DIR)/bad_top.log
	test $$(grep -c -E '^FAIL (outline|lane_channels|strip_free|aspect)' $(BAD_TOP_DIR)/bad_top.log) -eq 4

# EARLY SIGN-OFF
# Constraints and taps of the placed levels; PARTIAL is the best verdict before routing
early_signoff = signoff run $(1) --early $(2) 2>&1 | tee $(3); grep -q '^SIGNOFF PARTIAL' $(3)

early: early-lane early-top

early-lane: $(LANE_DIR)/7_place.def
	$(call early_signoff,signoff/vls_lane.toml,$(LANE_DIR)/7_place.def,$(LANE_DIR)/early.log)

early-top: $(TOP_DIR)/7_place.def lane-abstract
	$(call early_signoff,signoff/vls_top.toml -D lane_views=$(ABSTRACT_DIR),$(TOP_DIR)/7_place.def,$(TOP_DIR)/early.log)

# EQUIVALENCE
# The placed lane, after the scan swap, against its RTL in functional mode
$(LANE_DIR)/equiv.passed: $(call hashed,$(LANE_DIR)/7_place.v $(LANE_DIR)/1_synth.v $(LANE_SDC)) \
		$(call hashed,$(LANE_RTL) tools/synth.tcl tools/equiv.sh tools/equiv.py tools/equiv_stages.tcl)
	$(call run_equiv,vls_lane,$(LANE_DIR),$(LANE_DIR)/7_place.v,$(LANE_SDC),$(LANE_RTL))
	touch $@

equiv-lane: $(LANE_DIR)/equiv.passed

# The check must fail on a copy of the placed netlist in which one AND gate has become an OR gate
EQUIV_CHECK_DIR := $(CHECKS_DIR)/equiv
test-equiv: $(LANE_DIR)/7_place.v $(LANE_DIR)/1_synth.v
	rm -rf $(EQUIV_CHECK_DIR)
	mkdir -p $(EQUIV_CHECK_DIR)
	cp $(LANE_DIR)/1_synth.v $(EQUIV_CHECK_DIR)/
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $(EQUIV_CHECK_DIR)/7_place.v
	! cmp -s $< $(EQUIV_CHECK_DIR)/7_place.v
	if $(call run_equiv,vls_lane,$(EQUIV_CHECK_DIR),$(EQUIV_CHECK_DIR)/7_place.v,$(LANE_SDC),$(LANE_RTL)) \
		> $(EQUIV_CHECK_DIR)/equiv.log 2>&1; then \
		echo "test-equiv: the check passed a netlist with a changed gate" >&2; exit 1; fi
	grep -m1 'differs from its RTL' $(EQUIV_CHECK_DIR)/equiv.log

# EQUIVALENCE OF THE HANDSHAKE CHANGE
# The top's synthesis, and each unit that the change touched synthesized alone, against the sources of the commit
# before the change with that commit's patch applied. The top is checked in functional mode; a unit's inputs are all free.
HANDSHAKE_BASE := 95ca0f6
HANDSHAKE_DIR := build/equiv-handshake
HANDSHAKE_BASE_RTL = $(addprefix $(HANDSHAKE_DIR)/base/,$(call design_files,vls_top))
HANDSHAKE_UNITS := result_queue instr_queue load_shuffle store_shuffle config sequencer0 sequencer1 sequencer2 sequencer3
handshake_module = vls_$(patsubst sequencer%,sequencer,$(1))
handshake_parameters = $(if $(filter sequencer%,$(1)),LANE=$(patsubst sequencer%,%,$(1)))

$(HANDSHAKE_DIR)/base/.applied:
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(HANDSHAKE_BASE) | tar -xf - -C $(@D)
	for patch in $(@D)/eco/*.patch; do \
		patch -d $(@D) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch > $(@D).patch.log 2>&1 \
			|| { cat $(@D).patch.log; exit 1; }; \
	done
	touch $@

$(HANDSHAKE_DIR)/units/%.v: $(TOP_RTL) $(PLATFORM_STAMP)
	mkdir -p $(@D)
	$(call run_synth_unit,$(call handshake_module,$*),$(call handshake_parameters,$*),,$(TOP_RTL),$(UNIT_PERIOD_PS),$(@D),$*)

# The store buffers read their seven-entry rings at a three-bit pointer, which the reference gives as x past the end
$(HANDSHAKE_DIR)/%.passed: $(HANDSHAKE_DIR)/units/%.v $(HANDSHAKE_DIR)/base/.applied
	EQUIV_PARAMETERS="$(call handshake_parameters,$*)" EQUIV_GOLDEN_X=$(if $(filter store_shuffle,$*),dont_care,free) \
		$(call run_equiv_change,$(call handshake_module,$*),$<,$(HANDSHAKE_DIR)/proofs/$*,$(HANDSHAKE_BASE_RTL))
	touch $@

# The top's reads past the end of its arrays are x in the reference as well
$(HANDSHAKE_DIR)/vls_top.passed: $(TOP_DIR)/1_synth.v $(HANDSHAKE_DIR)/base/.applied
	$(call run_synth_stages,vls_top,$(TOP_RTL),$(TOP_SDC),$(HANDSHAKE_DIR)/top,vls_lane,$(ABSTRACT_DIR)/vls_lane_SS.lib)
	cmp $(HANDSHAKE_DIR)/top/synth.v $<
	EQUIV_BLOCK_LIBS=$(ABSTRACT_DIR)/vls_lane_SS.lib EQUIV_HOLD="scan_en=0 scan_mode=0" EQUIV_GOLDEN_X=dont_care \
		EQUIV_TOP_CLOCKS=1 EQUIV_HINTS=$(HANDSHAKE_DIR)/top/stages \
		$(call run_equiv_change,vls_top,$<,$(HANDSHAKE_DIR)/proofs/vls_top,$(HANDSHAKE_BASE_RTL))
	touch $@

equiv-handshake: $(addprefix $(HANDSHAKE_DIR)/,$(addsuffix .passed,$(HANDSHAKE_UNITS) vls_top))

# The check must fail on the result queue with the two arms of its count select swapped
HANDSHAKE_SWAPPED := $(HANDSHAKE_DIR)/swapped
test-equiv-handshake: $(HANDSHAKE_DIR)/base/.applied $(TOP_RTL) $(PLATFORM_STAMP)
	rm -rf $(HANDSHAKE_SWAPPED) && mkdir -p $(HANDSHAKE_SWAPPED)
	sed 's/count <= count_if\[result_ready\];/count <= count_if[!result_ready];/' $(ECO_SRC)/rtl/vls_result_queue.sv \
		> $(HANDSHAKE_SWAPPED)/vls_result_queue.sv
	! cmp -s $(ECO_SRC)/rtl/vls_result_queue.sv $(HANDSHAKE_SWAPPED)/vls_result_queue.sv
	$(call run_synth_unit,vls_result_queue,,,$(filter-out %/vls_result_queue.sv,$(TOP_RTL)) \
		$(HANDSHAKE_SWAPPED)/vls_result_queue.sv,$(UNIT_PERIOD_PS),$(HANDSHAKE_SWAPPED),result_queue)
	if $(call run_equiv_change,vls_result_queue,$(HANDSHAKE_SWAPPED)/result_queue.v,$(HANDSHAKE_SWAPPED)/proof,$(HANDSHAKE_BASE_RTL)) \
		> $(HANDSHAKE_SWAPPED)/equiv.log 2>&1; then \
		echo "test-equiv-handshake: the check passed a swapped select" >&2; exit 1; fi
	grep -m1 'differs from its reference' $(HANDSHAKE_SWAPPED)/equiv.log

# FLOW CHECKS
# The placement run must stop at each fault below, each put into a copy of the lane's good stage
# $(call place_must_fail,FAULT,MESSAGE[,ENVIRONMENT])
place_must_fail = if $(3) $(call layout_command,flow/place.tcl,vls_lane,$(CHECKS_DIR)/$(1),) \
		> $(CHECKS_DIR)/$(1)/7_place.log 2>&1; then \
		echo "test-flow-checks: the placement passed with $(1)" >&2; exit 1; fi; \
	grep -m1 -F '$(2)' $(CHECKS_DIR)/$(1)/7_place.log

FLOW_FAULTS := sdc_misspelled sdc_unconstrained macro_outside supply_open

test-flow-checks: $(LANE_DIR)/6_spares.odb
	rm -rf $(addprefix $(CHECKS_DIR)/,$(FLOW_FAULTS))
	mkdir -p $(addprefix $(CHECKS_DIR)/,$(FLOW_FAULTS))
	cp $< $(CHECKS_DIR)/sdc_misspelled/
	cp $< $(CHECKS_DIR)/sdc_unconstrained/
	sed 's/get_ports scan_en]/get_ports scan_enable]/' $(LANE_SDC) > $(CHECKS_DIR)/misspelled.sdc
	grep -v '^set_output_delay' $(LANE_SDC) > $(CHECKS_DIR)/unconstrained.sdc
	FAULT=macro_outside FROM_DIR=$(LANE_DIR) $(call layout_command,flow/break.tcl,vls_lane,$(CHECKS_DIR)/macro_outside,) \
		> $(CHECKS_DIR)/macro_outside/break.log 2>&1
	FAULT=supply_open FROM_DIR=$(LANE_DIR) $(call layout_command,flow/break.tcl,vls_lane,$(CHECKS_DIR)/supply_open,) \
		> $(CHECKS_DIR)/supply_open/break.log 2>&1
	$(call place_must_fail,sdc_misspelled,misspelled.sdc: ,SDC_FILE=$(CHECKS_DIR)/misspelled.sdc)
	$(call place_must_fail,sdc_unconstrained,leave ports or endpoints untimed,SDC_FILE=$(CHECKS_DIR)/unconstrained.sdc)
	$(call place_must_fail,macro_outside,illegal placement)
	$(call place_must_fail,supply_open,not on their supply net)

# PICTURES
PICTURE_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef)

doc/images/vls_lane_placed.png: $(LANE_DIR)/7_place.def scripts/picture.py
	$(PYTHON_EXE) scripts/picture.py --def $< $(PICTURE_LEFS) --png $@ --pixels 800

doc/images/vls_top_placed.png: $(TOP_DIR)/7_place.def $(ABSTRACT_DIR)/vls_lane.lef scripts/picture.py
	$(PYTHON_EXE) scripts/picture.py --def $< $(PICTURE_LEFS) --lef $(ABSTRACT_DIR)/vls_lane.lef --png $@ --pixels 1000

pictures: doc/images/vls_lane_placed.png doc/images/vls_top_placed.png

# Release 2.2's change on the finished top. The window holds the four spare islands that the change uses, the gates
# whose inputs it moves and the tail register of scan chain 16.
CHANGE_PICTURE_WINDOW := 245 15 310 47
CHANGE_PICTURE = $(PYTHON_EXE) scripts/change_picture.py --def $(BACKEND_TOP_DIR)/final.def $(PICTURE_LEFS) \
	--lef $(BACKEND_LANE_DIR)/abstract/vls_lane.lef --window $(CHANGE_PICTURE_WINDOW) --pixels 1600

doc/images/vls_top_change.png: $(BACKEND_TOP_DIR)/final.def $(BACKEND_LANE_DIR)/abstract/vls_lane.lef $(CHANGE_LIST) \
		scripts/change_picture.py
	$(CHANGE_PICTURE) --changes $(CHANGE_LIST) --png $@

# The picture must stop on a change list that names an instance the DEF does not hold
CHANGE_PICTURE_CHECK_DIR := $(CHECKS_DIR)/change-picture
test-change-picture: $(BACKEND_TOP_DIR)/final.def $(CHANGE_LIST) scripts/change_picture.py
	rm -rf $(CHANGE_PICTURE_CHECK_DIR) && mkdir -p $(CHANGE_PICTURE_CHECK_DIR)
	sed 's/^_43250_ /_43250_moved /' $(CHANGE_LIST) > $(CHANGE_PICTURE_CHECK_DIR)/missing_instance.txt
	! cmp -s $(CHANGE_LIST) $(CHANGE_PICTURE_CHECK_DIR)/missing_instance.txt
	if $(CHANGE_PICTURE) --changes $(CHANGE_PICTURE_CHECK_DIR)/missing_instance.txt \
			--png $(CHANGE_PICTURE_CHECK_DIR)/missing_instance.png > $(CHANGE_PICTURE_CHECK_DIR)/missing_instance.log 2>&1; then \
		echo "test-change-picture: the picture was drawn for an instance that is not in the DEF" >&2; exit 1; fi
	grep -F 'not placed in $<: _43250_moved' $(CHANGE_PICTURE_CHECK_DIR)/missing_instance.log
	test ! -e $(CHANGE_PICTURE_CHECK_DIR)/missing_instance.png

# CI FLOW
# Every step is timed, so that the run can be held to its share of the CI's time
CI_FLOW_STEPS := setup check-withdrawn synth-lane place-lane equiv-lane lane-abstract synth-top place-top \
	early-lane early-top check-floorplan test-check-floorplan test-flow-checks test-equiv

ci-flow:
	@mkdir -p build
	@rm -f build/ci-flow.times
	@for step in $(CI_FLOW_STEPS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || exit 1; \
		printf 'ci-flow: %-22s %5d s\n' $$step $$(( $$(date +%s) - start )) | tee -a build/ci-flow.times; \
	done

# REFERENCE MODEL AND TESTBENCH
# The cases in tests/cases are generated from the kernel sources and committed; model-check holds them to the model
model:
	python3 model/gen.py

model-check:
	@mkdir -p build
	python3 model/gen.py --check > build/model-check.log 2>&1 || { tail -20 build/model-check.log; exit 1; }

# The generator must refuse each of these overlaps of two EEWs, which the standard reserves or the unit does
# not carry over: a narrow source in the lower half or at fractional LMUL, a widening multiply-add, a narrow
# destination in the upper half, a mask in the second register of its source, and sources at two EEWs (the
# last one v0 as both mask and vs2 of a reduction into v0)
REFUSED_OVERLAPS := 'e8 m1|vwadd.vv v4, v4, v8' 'e8 mf2|vwadd.vv v4, v4, v8' 'e8 m1|vwmacc.vv v4, v8, v5' \
	'e8 m1|vnsrl.wi v5, v4, 3' 'e16 m2|vmseq.vi v7, v6, 0' 'e8 m1|vwredsum.vs v7, v7, v7' \
	'e32 m1|vadd.vv v1, v0, v2, v0.t' 'e8 m1|vredsum.vs v0, v0, v4, v0.t'

test-model-overlaps:
	@rm -rf build/overlap-test && mkdir -p build/overlap-test
	@for case in $(REFUSED_OVERLAPS); do \
		printf 'kernel refused\nvtype %s\nvl max\n%s\nread STATUS\nend\n' "$${case%%|*}" "$${case#*|}" \
			> build/overlap-test/refused.vk; \
		if python3 model/gen.py --check build/overlap-test/refused.vk > build/overlap-test/log 2>&1; then \
			echo "test-model-overlaps: accepted $${case#*|}"; exit 1; fi; \
		grep -q 'reserves' build/overlap-test/log || { cat build/overlap-test/log; exit 1; }; \
	done
	@echo "test-model-overlaps: the generator refuses every reserved overlap"

BENCH_RUNS := workload arith mask reduce permute credits memory config backpressure reset random+seed=1 random+seed=2
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# The spill register checks bind into vls_permute. The sign-off's design check refuses a bench that reaches inside the
# design, so they are in this list and not in the bench section of designs/vls_top.json.
build/bench/files.f: designs/vls_top.json FORCE
	@mkdir -p $(@D)
	@{ python3 -c 'import json; print("\n".join(json.load(open("designs/vls_top.json"))["files"]))'; \
		echo sim/fakeram7_256x32.sv; echo sim/vls_permute_checks.sv; echo sim/vls_permute_delivery_checks.sv; \
		for model in $(KIT_MODELS); do echo "-v $$model"; done; \
		echo tb/vls_tb.sv; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

bench: build/bench/files.f
	@for run in $(BENCH_RUNS); do \
		plusargs="+test=$${run%%+*}"; case $$run in *+seed=*) plusargs="$$plusargs +seed=$${run##*=}";; esac; \
		log=build/bench/$$run.log; \
		$(call run_bench,build/bench/files.f,$$plusargs,$$log); \
		echo "bench: $$run $$(grep -E '^(FIGURE|BENCH)' $$log | tail -2 | tr '\n' ' ')"; \
	done

# A short four-state run through reset pulses in mid-traffic: the bench fails on any unknown control output
four-state: build/bench/files.f
	$(call run_bench,build/bench/files.f,+test=reset,build/bench/four-state.log)
	@echo "four-state: reset run passes with no unknown control output"

# The sign-off runs the bench in Verilator as well, so every run is kept passing there. A second build with line
# coverage annotates the sources with the counts of every run in BENCH_RUNS.
VERILATOR_FLAGS := --binary --timing --top-module vls_tb -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY
VERILATOR_DIR := build/verilator
COVERAGE_DIR ?= build/coverage
BENCH_SOURCES = build/bench/files.f $(call design_files,vls_top) sim/fakeram7_256x32.sv sim/vls_permute_checks.sv \
	sim/vls_permute_delivery_checks.sv tb/vls_tb.sv

# $(call verilate,DIR,FLAGS)
verilate = mkdir -p $(1) && verilator $(VERILATOR_FLAGS) $(2) -j $(THREADS) -f build/bench/files.f --Mdir $(1) \
	-o vls_tb > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

# $(call bench_runs,BINARY,LOG_DIR,EXTRA_PLUSARGS): every run of BENCH_RUNS, each passing only on BENCH PASS
bench_runs = for run in $(BENCH_RUNS); do \
		plusargs="+test=$${run%%+*}"; case $$run in *+seed=*) plusargs="$$plusargs +seed=$${run\#\#*=}";; esac; \
		log=$(2)/$$run.log; \
		$(1) $$plusargs +period_ns=1.176 $(3) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
		grep '^BENCH' $$log | tail -1 | grep -q '^BENCH PASS' || { grep -E '^BENCH|FAIL' $$log | tail -5; exit 1; }; \
		echo "$@: $$run $$(grep -E '^(FIGURE|BENCH)' $$log | tail -2 | tr '\n' ' ')"; \
	done

$(VERILATOR_DIR)/plain/vls_tb: $(BENCH_SOURCES)
	$(call verilate,$(VERILATOR_DIR)/plain,)

$(VERILATOR_DIR)/coverage/vls_tb: $(BENCH_SOURCES)
	$(call verilate,$(VERILATOR_DIR)/coverage,--coverage-line)

bench-verilator: $(VERILATOR_DIR)/plain/vls_tb
	@$(call bench_runs,$<,$(VERILATOR_DIR),)

coverage: $(VERILATOR_DIR)/coverage/vls_tb
	@rm -rf $(COVERAGE_DIR) && mkdir -p $(COVERAGE_DIR)
	@$(call bench_runs,$<,$(COVERAGE_DIR),+verilator+coverage+file+$(COVERAGE_DIR)/$$run.dat)
	verilator_coverage --write $(COVERAGE_DIR)/all.dat $(foreach run,$(BENCH_RUNS),$(COVERAGE_DIR)/$(run).dat)
	verilator_coverage --annotate-points --annotate $(COVERAGE_DIR)/annotate $(COVERAGE_DIR)/all.dat

# SPILL REGISTER AND DELIVERY CHECKS
# vls_permute alone, driven by a directed bench into each case that the checks forbid and into a legal spill. Each
# forced case must stop with its own message first, in both simulators. The two spill cases keep the lanes' delivery
# rule but for the shape of its gaps, so they run with the gap check off, and the overwrite also reorders, so only
# the order case must be free of the other spill message. The legal spill must run to its end with waiting words
# seen and no message. The order case with the gap check on is the gap check's own forced case.
SPILL_TEST_DIR := build/spill-checks
SPILL_TEST_RTL := rtl/vls_pkg.sv rtl/vls_clock_gate.sv rtl/vls_sram_256x64.sv rtl/vls_shuffle.sv rtl/vls_unshuffle.sv \
	rtl/vls_permute.sv sim/fakeram7_256x32.sv sim/vls_permute_checks.sv sim/vls_permute_delivery_checks.sv
SPILL_TEST_BENCH := tests/cases/permute_spill_tb.sv
SPILL_VERILATOR := $(SPILL_TEST_DIR)/verilator/permute_spill_tb
SPILL_OVERWRITE := spill overwrite: lane 3 put word 3 over its waiting word 2
SPILL_ORDER := spill order: bank 1 took lane 0's word 3
DELIVERY_PHASE := delivery phase: lane 2 sent word 1 with the phase bit at 0
DELIVERY_IDLE := delivery idle: a first phase started with lane 2's word 1 not written
DELIVERY_GAP := delivery gap: lane 3 sent word 1 in cycle 2 of its phase, its first five held 1
CHECK_MESSAGE := (spill (overwrite|order)|delivery [a-z ]+):
BROKEN_RULE := delivery (phase|start|idle|gap|second phase):

$(SPILL_TEST_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(SPILL_TEST_RTL); for model in $(KIT_MODELS); do echo "-v $$model"; done; \
		echo $(SPILL_TEST_BENCH); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SPILL_VERILATOR): $(SPILL_TEST_DIR)/files.f $(SPILL_TEST_RTL) $(SPILL_TEST_BENCH)
	mkdir -p $(@D) && verilator --binary --timing --top-module permute_spill_tb -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		-Wno-ZERODLY -j $(THREADS) -f $< --Mdir $(@D) -o $(@F) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# $(call spill_forced,RUN,LOG,MESSAGE,FORBIDDEN): FORBIDDEN is an extended pattern that must not appear in the log
spill_forced = if $(1) > $(2) 2>&1; then echo "$@: $(2): the forced case passed" >&2; exit 1; fi; \
	grep -E -m1 '$(CHECK_MESSAGE)' $(2) | grep -F "$(3)" \
		|| { tail -5 $(2); echo "$@: $(2): the forced case was not reported first" >&2; exit 1; }; \
	if grep -E '$(4)' $(2); then echo "$@: $(2): another check fired" >&2; exit 1; fi

# $(call spill_legal,RUN,LOG)
spill_legal = $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }; \
	if grep -E '$(CHECK_MESSAGE)' $(2); then echo "$@: $(2): a check fired" >&2; exit 1; fi; \
	grep -E '^SPILL CASE legal done, [1-9][0-9]* cycles' $(2)

test-spill-assertions: $(SPILL_TEST_DIR)/files.f $(SPILL_VERILATOR)
	@$(call spill_forced,$(call run_sim,$<,permute_spill_tb) +case=overwrite +free_gaps,$(SPILL_TEST_DIR)/overwrite.log,$(SPILL_OVERWRITE),$(BROKEN_RULE))
	@$(call spill_forced,$(call run_sim,$<,permute_spill_tb) +case=order +free_gaps,$(SPILL_TEST_DIR)/order.log,$(SPILL_ORDER),spill overwrite:|delivery)
	@$(call spill_legal,$(call run_sim,$<,permute_spill_tb) +case=legal,$(SPILL_TEST_DIR)/legal.log)
	@$(call spill_forced,$(SPILL_VERILATOR) +case=overwrite +free_gaps,$(SPILL_TEST_DIR)/verilator-overwrite.log,$(SPILL_OVERWRITE),$(BROKEN_RULE))
	@$(call spill_forced,$(SPILL_VERILATOR) +case=order +free_gaps,$(SPILL_TEST_DIR)/verilator-order.log,$(SPILL_ORDER),spill overwrite:|delivery)
	@$(call spill_legal,$(SPILL_VERILATOR) +case=legal,$(SPILL_TEST_DIR)/verilator-legal.log)
	@echo "test-spill-assertions: both checks stop their forced case in both simulators and pass the legal spill"

test-delivery-checks: $(SPILL_TEST_DIR)/files.f $(SPILL_VERILATOR)
	@$(call spill_forced,$(call run_sim,$<,permute_spill_tb) +case=phase,$(SPILL_TEST_DIR)/phase.log,$(DELIVERY_PHASE),spill (overwrite|order):)
	@$(call spill_forced,$(call run_sim,$<,permute_spill_tb) +case=restart,$(SPILL_TEST_DIR)/restart.log,$(DELIVERY_IDLE),spill (overwrite|order):)
	@$(call spill_forced,$(SPILL_VERILATOR) +case=phase,$(SPILL_TEST_DIR)/verilator-phase.log,$(DELIVERY_PHASE),spill (overwrite|order):)
	@$(call spill_forced,$(SPILL_VERILATOR) +case=restart,$(SPILL_TEST_DIR)/verilator-restart.log,$(DELIVERY_IDLE),spill (overwrite|order):)
	@$(call spill_forced,$(call run_sim,$<,permute_spill_tb) +case=order,$(SPILL_TEST_DIR)/gap.log,$(DELIVERY_GAP),delivery (phase|start|idle|second phase):)
	@$(call spill_forced,$(SPILL_VERILATOR) +case=order,$(SPILL_TEST_DIR)/verilator-gap.log,$(DELIVERY_GAP),delivery (phase|start|idle|second phase):)
	@echo "test-delivery-checks: the delivery checks stop a word out of its phase, a start with a word waiting and a gap no credit limit gives, in both simulators"

# SPILL REGISTER PROOF
# The two spill checks as properties of vls_permute under the lanes' delivery rule of the plan (D1 to D6), passing
# only on an unbounded proof. test-prove-spill drops the phase rule and passes only if a trace then fails a check.
# prove-spill-free-gaps drops the gap shape of fixed credit limits (D6); it fails with a trace that no credit limit
# gives, and stays as a listed miss outside ci and signoff.
PROVE_DIR := build/prove-spill

prove-spill:
	@$(call prove_spill,credits,$(PROVE_DIR)/credits)

test-prove-spill:
	@$(call refute_spill,nophase,$(PROVE_DIR)/nophase)

prove-spill-free-gaps:
	@$(call prove_spill,rule,$(PROVE_DIR)/rule)

# SIGN-OFF OF THE FUNCTION
signoff-function:
	signoff run signoff/vls_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/function-top

# WHOLE SIGN-OFF
# Release 2.1 from its commit, the lane from this checkout, the top as 2.1's routed top with the change, the
# sign-off command at the lane and then at the top, and the project's own checks. Every step runs even after a
# failure, and the target fails if any of them did.
SIGNOFF_STEPS := release-2.1 prove-spill finish-lane check-scan-final signoff-lane-whole change-top test-change-top \
	finish-top check-scan-final-top flat-timing-top signoff-top-whole \
	check-scan-rule test-scan-rule check-size check-spares-top test-spare-checks four-state check-floorplan \
	check-abstract-top compare-views-2.1 check-lane-2.1

# Both grades are judged on the one build of each level; the second runs even if the first fails
signoff-lane-whole: finish-lane
	status=0; for config in vls_lane vls_lane_1ghz; do \
		signoff run signoff/$$config.toml $(SIGNOFF_LANE_ARGS) || status=1; \
	done; exit $$status

signoff-top-whole: finish-top
	status=0; for config in vls_top vls_top_1ghz; do \
		$(MAKE) --no-print-directory SIGNOFF_TOP_CONFIG=$$config SIGNOFF_TOP_OUT=build/signoff/$$config signoff-top || status=1; \
	done; exit $$status

check-size: $(BACKEND_LANE_DIR)/final.v $(BACKEND_TOP_DIR)/final.v
	python3 scripts/check_size.py --lane $(BACKEND_LANE_DIR)/final.v --top $(BACKEND_TOP_DIR)/final.v $(TOP_CHANGES)

# The check must fail on a copy of the lane whose cells are all turned to SLVT, and on a copy in which every
# eighth cell is doubled: the lane is then 12.5% over its plan while the block stays within 10%.
test-check-size: build/backend-lane/final.v build/backend-top/final.v
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/backend-lane/final.v > build/backend-lane/all_slvt.v
	if python3 scripts/check_size.py --lane build/backend-lane/all_slvt.v --top build/backend-top/final.v \
		> build/backend-lane/all_slvt.log; then echo "test-check-size: an all-SLVT lane passed" >&2; exit 1; fi
	grep '^FAIL slvt_vls_lane' build/backend-lane/all_slvt.log
	awk '/^ [A-Za-z0-9]+_ASAP7_75t_(R|L|SL) / && !/^ (FILLER|DECAP|TAPCELL)/ && ++cells % 8 == 0 { copy = 1; text = "" } \
		{ print } \
		copy { line = $$0; if (text == "") sub(/^ [^ ]+ [^ ]+/, "&_copy", line); text = text line ORS } \
		copy && /;$$/ { printf "%s", text; copy = 0 }' build/backend-lane/final.v > build/backend-lane/more_cells.v
	if python3 scripts/check_size.py --lane build/backend-lane/more_cells.v --top build/backend-top/final.v \
		> build/backend-lane/more_cells.log; then echo "test-check-size: a lane 12.5% over its plan passed" >&2; exit 1; fi
	grep '^FAIL placed_vls_lane' build/backend-lane/more_cells.log
	grep '^PASS placed_cells' build/backend-lane/more_cells.log

# SCAN RULE
# Every flop whose output has a load is on a chain of its level; an unused spare flop is on none, its D, SI and
# SE tied low. A spare flop that the top's change list uses is on a chain.
scan_rule = python3 scripts/scan_rule.py $(1) --top $(2) --chains $(3)

check-scan-rule: $(BACKEND_LANE_DIR)/final.v $(BACKEND_LANE_DIR)/scan_chains_final.txt $(BACKEND_TOP_DIR)/final.v \
		$(TOP_CHAINS_FINAL)
	$(call scan_rule,$(BACKEND_LANE_DIR)/final.v,vls_lane,$(BACKEND_LANE_DIR)/scan_chains_final.txt)
	$(call scan_rule,$(BACKEND_TOP_DIR)/final.v,vls_top,$(TOP_CHAINS_FINAL)) $(TOP_CHANGES)

# The check must fail on a copy of the lane in which a fix drives an inverter from the first spare flop, which stays
# off the chains
test-scan-rule: build/backend-lane/final.v build/backend-lane/scan_chains_final.txt
	sed -e 's/^\( SDFHx1_ASAP7_75t_R spare_000_flop (\)/\1.QN(spare_fix),/' \
		-e 's/^\( INVx1_ASAP7_75t_L spare_000_inv1 (\.A(\)spare_000_low_gates/\1spare_fix/' \
		build/backend-lane/final.v > build/backend-lane/spare_flop_used.v
	test $$(grep -c 'spare_fix' build/backend-lane/spare_flop_used.v) -eq 2
	if $(call scan_rule,build/backend-lane/spare_flop_used.v,vls_lane,build/backend-lane/scan_chains_final.txt) \
		> build/backend-lane/spare_flop_used.log; then echo "test-scan-rule: a used spare flop off the chains passed" >&2; exit 1; fi
	grep '^FAIL spare_000_flop: its output has a load, and it is on no chain' build/backend-lane/spare_flop_used.log

# SPARE CELLS AFTER A CHANGE
# The routed top's islands against the change list: a used spare connected as logic, every other one held as placed
SPARE_CHECK_DIR := $(CHECKS_DIR)/spares

# $(call check_spares,DEF,CHANGE_LIST,BLOCK_VIEWS)
check_spares = env DESIGN=vls_top PLATFORM_DIR=$(PLATFORM_DIR) PART=spares CHANGES=$(2) BLOCK_VIEWS="$(3)" DEF=$(1) \
	openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

check-spares-top: $(BACKEND_TOP_DIR)/final.def $(CHANGE_LIST)
	mkdir -p $(SPARE_CHECK_DIR)
	$(call check_spares,$<,$(CHANGE_LIST),$(ROUTED_LANE_VIEWS)) | tee $(SPARE_CHECK_DIR)/check_spares_top.log; \
	exit $${PIPESTATUS[0]}

# The four checks that know the spares must pass on release 2.1's top with the test change applied (spare_044's
# flop at the end of chain 0, its buffer before the result_valid port). Each must fail on 2.1's top as it is, whose
# spares the list names and the layout still holds, and on the changed top with the output of the unused
# spare_045_flop on the change's scan net.
SPARE_TEST_BUILD ?= build/release-2.1/build
SPARE_TEST_CHANGE := tests/cases/vls_top_spare_change.txt
SPARE_TEST_TOP = $(SPARE_TEST_BUILD)/backend-top
SPARE_TEST_LANE = $(SPARE_TEST_BUILD)/backend-lane
SPARE_TEST_DIR := $(SPARE_CHECK_DIR)/test

# $(call spare_check_*,...): each check's command on a case
spare_check_floorplan = $(call check_spares,$(1),$(SPARE_TEST_CHANGE),$(SPARE_TEST_LANE)/abstract)
spare_check_scan = $(call scan_rule,$(1),vls_top,$(2)) --changes $(SPARE_TEST_CHANGE)
spare_check_size = python3 scripts/check_size.py --lane $(SPARE_TEST_LANE)/final.v --top $(1) --changes $(SPARE_TEST_CHANGE)
spare_check_list = python3 scripts/spare_list.py $(1) --changes $(SPARE_TEST_CHANGE) --out $(2)

# $(call spare_must_pass,COMMAND,LOG,MESSAGE) and $(call spare_must_fail,COMMAND,LOG,MESSAGE)
spare_must_pass = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; grep -F -m1 '$(3)' $(2)
spare_must_fail = if $(1) > $(2) 2>&1; then echo "test-spare-checks: the check passed, $(2)" >&2; exit 1; fi; \
	grep -F -m1 '$(3)' $(2)

SPARE_HELD_FLOORPLAN := spare_044 flop/SI used, on its tie
SPARE_HELD_SCAN := FAIL spare_044_flop: a used spare, and SI is still tied low
SPARE_HELD_SIZE := spare_044_flop: used, and SI is still on its island
SPARE_HELD_LIST := spare list: spare_044_flop: used, and SI is still on its island
SPARE_LOADED_FLOORPLAN := spare_045 flop/QN drives 2 pins
SPARE_LOADED_SCAN := FAIL spare_045_flop: an unused spare, and its output has a load
SPARE_LOADED_SIZE := spare_045_flop: unused, and its output QN has a load
SPARE_LOADED_LIST := spare list: spare_045_flop: unused, and its output QN has a load

test-spare-checks: $(SPARE_TEST_TOP)/final.def $(SPARE_TEST_TOP)/final.v $(SPARE_TEST_TOP)/scan_chains_final.txt \
		$(SPARE_TEST_LANE)/final.v $(SPARE_TEST_CHANGE) tests/apply_change.awk
	rm -rf $(SPARE_TEST_DIR) && mkdir -p $(SPARE_TEST_DIR)
	awk -v format=def -f tests/apply_change.awk $(SPARE_TEST_CHANGE) $(SPARE_TEST_TOP)/final.def > $(SPARE_TEST_DIR)/changed.def
	awk -v format=verilog -f tests/apply_change.awk $(SPARE_TEST_CHANGE) $(SPARE_TEST_TOP)/final.v > $(SPARE_TEST_DIR)/changed.v
	awk '$$1 == 0 && $$2 == "end" { print 0, last + 1, "spare_044_flop inverted" } $$1 == 0 && $$2 != "end" { last = $$2 } \
		{ print }' $(SPARE_TEST_TOP)/scan_chains_final.txt > $(SPARE_TEST_DIR)/changed_chains.txt
	sed 's/^\(    - eco_spare_scan .*\) + USE SIGNAL ;$$/\1 ( spare_045_flop QN ) + USE SIGNAL ;/' \
		$(SPARE_TEST_DIR)/changed.def > $(SPARE_TEST_DIR)/loaded.def
	sed 's/^\( SDFHx1_ASAP7_75t_R spare_045_flop (\)/\1.QN(eco_spare_scan),/' $(SPARE_TEST_DIR)/changed.v > $(SPARE_TEST_DIR)/loaded.v
	! cmp -s $(SPARE_TEST_DIR)/changed.def $(SPARE_TEST_DIR)/loaded.def
	! cmp -s $(SPARE_TEST_DIR)/changed.v $(SPARE_TEST_DIR)/loaded.v
	$(call spare_must_pass,$(call spare_check_floorplan,$(SPARE_TEST_DIR)/changed.def),$(SPARE_TEST_DIR)/changed.floorplan.log,CHECK SPARES PASS)
	$(call spare_must_pass,$(call spare_check_scan,$(SPARE_TEST_DIR)/changed.v,$(SPARE_TEST_DIR)/changed_chains.txt),$(SPARE_TEST_DIR)/changed.scan.log,SCAN RULE PASS)
	$(call spare_must_pass,$(call spare_check_size,$(SPARE_TEST_DIR)/changed.v),$(SPARE_TEST_DIR)/changed.size.log,PASS spare_use_vls_top)
	$(call spare_must_pass,$(call spare_check_list,$(SPARE_TEST_DIR)/changed.def,$(SPARE_TEST_DIR)/changed.csv),$(SPARE_TEST_DIR)/changed.list.log,2 used)
	grep -c ',yes,' $(SPARE_TEST_DIR)/changed.csv | grep -x 2
	$(call spare_must_fail,$(call spare_check_floorplan,$(SPARE_TEST_TOP)/final.def),$(SPARE_TEST_DIR)/held.floorplan.log,$(SPARE_HELD_FLOORPLAN))
	$(call spare_must_fail,$(call spare_check_scan,$(SPARE_TEST_TOP)/final.v,$(SPARE_TEST_TOP)/scan_chains_final.txt),$(SPARE_TEST_DIR)/held.scan.log,$(SPARE_HELD_SCAN))
	$(call spare_must_fail,$(call spare_check_size,$(SPARE_TEST_TOP)/final.v),$(SPARE_TEST_DIR)/held.size.log,$(SPARE_HELD_SIZE))
	$(call spare_must_fail,$(call spare_check_list,$(SPARE_TEST_TOP)/final.def,$(SPARE_TEST_DIR)/held.csv),$(SPARE_TEST_DIR)/held.list.log,$(SPARE_HELD_LIST))
	test ! -e $(SPARE_TEST_DIR)/held.csv
	$(call spare_must_fail,$(call spare_check_floorplan,$(SPARE_TEST_DIR)/loaded.def),$(SPARE_TEST_DIR)/loaded.floorplan.log,$(SPARE_LOADED_FLOORPLAN))
	$(call spare_must_fail,$(call spare_check_scan,$(SPARE_TEST_DIR)/loaded.v,$(SPARE_TEST_DIR)/changed_chains.txt),$(SPARE_TEST_DIR)/loaded.scan.log,$(SPARE_LOADED_SCAN))
	$(call spare_must_fail,$(call spare_check_size,$(SPARE_TEST_DIR)/loaded.v),$(SPARE_TEST_DIR)/loaded.size.log,$(SPARE_LOADED_SIZE))
	$(call spare_must_fail,$(call spare_check_list,$(SPARE_TEST_DIR)/loaded.def,$(SPARE_TEST_DIR)/loaded.csv),$(SPARE_TEST_DIR)/loaded.list.log,$(SPARE_LOADED_LIST))
	test ! -e $(SPARE_TEST_DIR)/loaded.csv

# SIZE REPORT
# Each unit under a level is synthesized alone, and the level itself with every module under it as a black
# box. The report sets their sum against the flat synthesis and counts the final netlists' cells by class.
SIZE_DIR := build/size
UNIT_DIR := $(SIZE_DIR)/units
UNIT_PERIOD_PS = $(shell python3 -c 'import json; print(round(1000 * json.load(open("designs/vls_lane.json"))["clocks"][0]["period_ns"]))')
rtl_modules = $(filter-out %_pkg,$(basename $(notdir $(1))))

# $(call synth_units,LEVEL,FILES,SKIP)
synth_units = $(call run_synth_unit,$(1),,$(filter-out $(1),$(call rtl_modules,$(2))),$(2),$(UNIT_PERIOD_PS),$(UNIT_DIR),$(1).own); \
	python3 scripts/size_report.py units $(UNIT_DIR)/$(1).own.v $(3) > $(UNIT_DIR)/$(1).units; \
	while read -r instance module parameters; do \
		$(call run_synth_unit,$$module,$$parameters,,$(2),$(UNIT_PERIOD_PS),$(UNIT_DIR),$(1).$$instance); \
	done < $(UNIT_DIR)/$(1).units

# $(call size_report,LANE,UNIT_DIR,REPORT)
size_report = python3 scripts/size_report.py report --lane $(1) --top build/backend-top/final.v \
	--lane-synth $(LANE_DIR)/1_synth.v --top-synth build/backend-top/1_synth.v --units $(2) > $(3)

size-report: $(LANE_DIR)/1_synth.v build/backend-top/1_synth.v build/backend-lane/final.v build/backend-top/final.v
	rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
	$(call synth_units,vls_lane,$(LANE_RTL),)
	$(call synth_units,vls_top,$(TOP_RTL),--skip vls_lane)
	$(call size_report,build/backend-lane/final.v,$(UNIT_DIR),$(SIZE_DIR)/report.txt) \
		|| { grep -E '^(unclassified|FAIL)' $(SIZE_DIR)/report.txt; exit 1; }
	grep -E '^(unclassified|synthesized|SIZE REPORT)' $(SIZE_DIR)/report.txt

# The report must fail on a lane whose hold buffers have a name of no class, and on a unit netlist with fewer
# registers than the unit has in the flat netlist
BAD_SIZE_DIR := $(SIZE_DIR)/bad
test-size-report: size-report
	rm -rf $(BAD_SIZE_DIR) && mkdir -p $(BAD_SIZE_DIR)
	sed 's/^ \([A-Za-z0-9_]*\) hold\([0-9]\)/ \1 keep\2/' build/backend-lane/final.v > $(BAD_SIZE_DIR)/renamed_hold.v
	if $(call size_report,$(BAD_SIZE_DIR)/renamed_hold.v,$(UNIT_DIR),$(BAD_SIZE_DIR)/renamed_hold.txt); then \
		echo "test-size-report: a lane with unnamed hold buffers passed" >&2; exit 1; fi
	grep '^FAIL .* of vls_lane in no class' $(BAD_SIZE_DIR)/renamed_hold.txt
	cp -r $(UNIT_DIR) $(BAD_SIZE_DIR)/units
	cp $(UNIT_DIR)/vls_lane.u_perm_buffer.v $(BAD_SIZE_DIR)/units/vls_lane.u_load_buffer.v
	if $(call size_report,build/backend-lane/final.v,$(BAD_SIZE_DIR)/units,$(BAD_SIZE_DIR)/swapped_unit.txt); then \
		echo "test-size-report: a unit netlist of the wrong width passed" >&2; exit 1; fi
	grep '^FAIL u_load_buffer ' $(BAD_SIZE_DIR)/swapped_unit.txt

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi

# CI ENTRY POINT
ci: model-check test-model-overlaps ci-flow signoff-function four-state test-spill-assertions test-delivery-checks \
	test-prove-spill prove-spill

FORCE:
-include flow/backend.mk
-include flow/backend_top.mk
-include flow/handoff.mk
-include flow/release.mk
-include flow/change.mk
