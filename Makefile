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
CORNERS := SS TT FF

include tools/tools.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
LANE_RTL ?= $(call design_files,vls_lane)
TOP_RTL ?= $(call design_files,vls_top)

.PHONY: model model-check test-model-misses bench four-state signoff-function ci signoff signoff-lane-whole signoff-top-whole check-size \
	test-check-size
.PHONY: all setup check-withdrawn synth-lane place-lane lane-abstract synth-top place-top early \
	check-floorplan check-floorplan-lane check-floorplan-top test-check-floorplan early-lane early-top \
	equiv-lane test-equiv test-flow-checks pictures ci-flow bench model signoff ci FORCE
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
FLOW_COMMON := flow/load.tcl flow/settings/asap7.tcl flow/settings/outline.tcl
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
$(1)/7_place.odb $(1)/7_place.def $(1)/7_place.v &: $(call hashed,$(1)/6_scan.odb flow/place.tcl $(FLOW_COMMON) flow/settings/$(2).tcl) $(4)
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
# synthesized area has grown by 5%, and on a top with a wider die, lane 3 moved 3 um east and a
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
	awk '{ printf "cell_area %.3f\n", 1.05 * $$2 }' $(LANE_DIR)/2_floorplan.area > $(BAD_LANE_DIR)/2_floorplan.area
	awk '/^DIEAREA/ { $$7 += 40000 } \
		/^ *- u_lane3 / { $$7 += 3000 } \
		/^ *- u_permute[^ ]*u_low fakeram7_256x32 / && !moved { $$8 = 10000; moved = 1 } { print }' \
		$(TOP_DIR)/7_place.def > $(BAD_TOP_DIR)/bad_top.def
	$(call floorplan_must_fail,vls_lane,$(LANE_DIR),$(BAD_LANE_DIR)/bad_orientation.def,,$(BAD_LANE_DIR)/bad_orientation.log)
	grep '^FAIL orientation' $(BAD_LANE_DIR)/bad_orientation.log
	$(call floorplan_must_fail,vls_lane,$(BAD_LANE_DIR),$<,,$(BAD_LANE_DIR)/bad_area.log)
	grep '^FAIL utilization' $(BAD_LANE_DIR)/bad_area.log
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
$(LANE_DIR)/equiv.passed: $(call hashed,$(LANE_DIR)/7_place.v $(LANE_DIR)/1_synth.v constraints/vls_lane.func.sdc) \
		$(call hashed,$(LANE_RTL) tools/synth.tcl tools/equiv.sh tools/equiv.py tools/equiv_stages.tcl)
	$(call run_equiv,vls_lane,$(LANE_DIR),$(LANE_DIR)/7_place.v,constraints/vls_lane.func.sdc,$(LANE_RTL))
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
	if $(call run_equiv,vls_lane,$(EQUIV_CHECK_DIR),$(EQUIV_CHECK_DIR)/7_place.v,constraints/vls_lane.func.sdc,$(LANE_RTL)) \
		> $(EQUIV_CHECK_DIR)/equiv.log 2>&1; then \
		echo "test-equiv: the check passed a netlist with a changed gate" >&2; exit 1; fi
	grep -m1 'differs from its RTL' $(EQUIV_CHECK_DIR)/equiv.log

# FLOW CHECKS
# The placement run must stop at each fault below, each put into a copy of the lane's good stage
# $(call place_must_fail,FAULT,MESSAGE[,ENVIRONMENT])
place_must_fail = if $(3) $(call layout_command,flow/place.tcl,vls_lane,$(CHECKS_DIR)/$(1),) \
		> $(CHECKS_DIR)/$(1)/7_place.log 2>&1; then \
		echo "test-flow-checks: the placement passed with $(1)" >&2; exit 1; fi; \
	grep -m1 -F '$(2)' $(CHECKS_DIR)/$(1)/7_place.log

FLOW_FAULTS := sdc_misspelled sdc_unconstrained macro_outside supply_open

test-flow-checks: $(LANE_DIR)/6_scan.odb
	rm -rf $(addprefix $(CHECKS_DIR)/,$(FLOW_FAULTS))
	mkdir -p $(addprefix $(CHECKS_DIR)/,$(FLOW_FAULTS))
	cp $< $(CHECKS_DIR)/sdc_misspelled/
	cp $< $(CHECKS_DIR)/sdc_unconstrained/
	sed 's/get_ports scan_en]/get_ports scan_enable]/' constraints/vls_lane.func.sdc > $(CHECKS_DIR)/misspelled.sdc
	grep -v '^set_output_delay' constraints/vls_lane.func.sdc > $(CHECKS_DIR)/unconstrained.sdc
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
	python3 model/gen.py --misses > build/model-misses.log 2>&1 || { cat build/model-misses.log; exit 1; }
	@cat build/model-misses.log

# The misses runner must fail on a source that passes: a copy of the memory run stands in for one
test-model-misses:
	@rm -rf build/misses-test && mkdir -p build/misses-test
	cp tests/cases/memory.vk build/misses-test/passing.vk
	@if python3 model/gen.py --misses build/misses-test > build/misses-test/log 2>&1; then \
		echo "test-model-misses: a passing source was accepted as a miss"; exit 1; fi
	@grep -q '^FAIL passing: passes now' build/misses-test/log
	@echo "test-model-misses: the runner fails on a source that passes"

BENCH_RUNS := workload arith mask reduce permute memory config backpressure reset random+seed=1 random+seed=2
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

build/bench/files.f: designs/vls_top.json FORCE
	@mkdir -p $(@D)
	@{ python3 -c 'import json; print("\n".join(json.load(open("designs/vls_top.json"))["files"]))'; \
		echo sim/fakeram7_256x32.sv; for model in $(KIT_MODELS); do echo "-v $$model"; done; \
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

# SIGN-OFF OF THE FUNCTION
signoff-function:
	signoff run signoff/vls_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/function-top

# WHOLE SIGN-OFF
# Every level from this checkout to GDS, the sign-off command at the lane and then at the top, and the project's
# own checks. Every step runs even after a failure, and the target fails if any of them did.
SIGNOFF_STEPS := finish-lane check-scan-final signoff-lane-whole finish-top scan-top check-scan-final-top flat-timing-top \
	signoff-top-whole \
	check-size four-state check-floorplan

signoff-lane-whole: finish-lane
	signoff run signoff/vls_lane.toml $(SIGNOFF_LANE_ARGS)

signoff-top-whole: finish-top
	$(MAKE) --no-print-directory SIGNOFF_LANE_REPORT=build/signoff/vls_lane/report.json \
		SIGNOFF_TOP_OUT=build/signoff/vls_top signoff-top

check-size: build/backend-lane/final.v build/backend-top/final.v
	python3 scripts/check_size.py --lane build/backend-lane/final.v --top build/backend-top/final.v

# The check must fail on a copy of the lane whose cells are all turned to SLVT
test-check-size: build/backend-lane/final.v build/backend-top/final.v
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/backend-lane/final.v > build/backend-lane/all_slvt.v
	if python3 scripts/check_size.py --lane build/backend-lane/all_slvt.v --top build/backend-top/final.v \
		> build/backend-lane/all_slvt.log; then echo "test-check-size: an all-SLVT lane passed" >&2; exit 1; fi
	grep '^FAIL slvt_vls_lane' build/backend-lane/all_slvt.log

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi

# CI ENTRY POINT
ci: model-check test-model-misses ci-flow signoff-function four-state

FORCE:
-include flow/backend.mk
-include flow/backend_top.mk
-include flow/handoff.mk
