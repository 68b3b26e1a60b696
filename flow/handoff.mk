# HAND-OFF
# The views of both finished levels for chip integration
HANDOFF_DIR ?= build/handoff
TOP_VIEWS := $(BACKEND_TOP_DIR)/abstract
TOP_VIEW_COMMON := $(FLOW_COMMON) flow/settings/vls_top.tcl

.PHONY: handoff top-abstract check-abstract-top test-check-abstract-top check-integration-sdc test-check-integration-sdc \
	compare-views-1.0 compare-views-1.1 test-compare-views-1.0 test-compare-views-1.1 compare-lane-1.0 compare-lane-1.1 \
	compare-views-2.0 test-compare-views-2.0 compare-lane-2.0

# TOP ABSTRACT
# Timing views come from an SDC without driving cells, one corner a session, on the parasitics that the
# finished top wrote for that corner. The layout tool's view settings time each input of a gate alone, as
# the check's timing run does.
$(BACKEND_TOP_DIR)/views.sdc: $(call hashed,$(TOP_SDC))
	grep -v '^[[:space:]]*set_driving_cell' $(TOP_SDC) > $@

TOP_ABSTRACT_INPUTS := $(call hashed,$(BACKEND_TOP_DIR)/$(TOP_ROUTED_STAGE).odb $(BACKEND_TOP_DIR)/views.sdc flow/top_abstract.tcl \
	$(VIEW_SETTINGS) $(TOP_VIEW_COMMON)) $(TOP_VIEW_HASHES)
$(TOP_VIEWS)/vls_top.lef $(TOP_VIEWS)/vls_top_SS.lib &: $(TOP_ABSTRACT_INPUTS) $(call hashed,$(BACKEND_TOP_DIR)/final_SS.spef)
	ROUTED_STAGE=$(TOP_ROUTED_STAGE) VIEW_SETTINGS=$(VIEW_SETTINGS) $(call run_layout,flow/top_abstract.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/abstract_SS.log,$(ROUTED_LANE_VIEWS),SS)
$(TOP_VIEWS)/vls_top_TT.lib: $(TOP_ABSTRACT_INPUTS) $(call hashed,$(BACKEND_TOP_DIR)/final_TT.spef)
	ROUTED_STAGE=$(TOP_ROUTED_STAGE) VIEW_SETTINGS=$(VIEW_SETTINGS) $(call run_layout,flow/top_abstract.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/abstract_TT.log,$(ROUTED_LANE_VIEWS),TT)
$(TOP_VIEWS)/vls_top_FF.lib: $(TOP_ABSTRACT_INPUTS) $(call hashed,$(BACKEND_TOP_DIR)/final_FF.spef)
	ROUTED_STAGE=$(TOP_ROUTED_STAGE) VIEW_SETTINGS=$(VIEW_SETTINGS) $(call run_layout,flow/top_abstract.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/abstract_FF.log,$(ROUTED_LANE_VIEWS),FF)

top-abstract: $(TOP_VIEWS)/vls_top.lef $(foreach corner,$(CORNERS),$(TOP_VIEWS)/vls_top_$(corner).lib)

# ABSTRACT CHECK
# Each corner's view against a timing run of the routed top with the same SDC and parasitics
$(TOP_VIEWS)/timing_%.csv: $(call hashed,$(BACKEND_TOP_DIR)/final.v $(BACKEND_TOP_DIR)/final_%.spef \
		$(BACKEND_TOP_DIR)/views.sdc $(ROUTED_LANE_VIEWS)/vls_lane_%.lib scripts/abstract_timing.tcl)
	mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(BACKEND_TOP_DIR) LANE_VIEWS=$(ROUTED_LANE_VIEWS) CORNER=$* \
		SDC=$(BACKEND_TOP_DIR)/views.sdc OUT=$@.part sta -no_init -no_splash -exit -threads $(THREADS) \
		scripts/abstract_timing.tcl > $(TOP_VIEWS)/timing_$*.log 2>&1 || { tail -20 $(TOP_VIEWS)/timing_$*.log; exit 1; }
	mv $@.part $@

TOP_VIEW_TIMING := $(foreach corner,$(CORNERS),$(TOP_VIEWS)/timing_$(corner).csv)

# $(call check_abstract,LEF,LIBERTY_DIR,CORNERS)
check_abstract = python3 scripts/check_abstract.py --lef $(1) --def $(BACKEND_TOP_DIR)/final.def \
	$(foreach corner,$(3),--corner $(corner)=$(2)/vls_top_$(corner).lib,$(TOP_VIEWS)/timing_$(corner).csv)

check-abstract-top: top-abstract $(TOP_VIEW_TIMING)
	$(call check_abstract,$(TOP_VIEWS)/vls_top.lef,$(TOP_VIEWS),$(CORNERS)) | tee $(TOP_VIEWS)/check_abstract.log

# The check must fail on a LEF whose pin instr_data[0] has moved one track east, and on an SS view
# whose setup of scan_en, rising, is 10% longer
ABSTRACT_CHECK_DIR := $(CHECKS_DIR)/abstract
test-check-abstract-top: top-abstract $(TOP_VIEWS)/timing_SS.csv
	rm -rf $(ABSTRACT_CHECK_DIR)
	mkdir -p $(ABSTRACT_CHECK_DIR)
	awk '/^  PIN instr_data\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; pin = 0 } { print }' \
		$(TOP_VIEWS)/vls_top.lef > $(ABSTRACT_CHECK_DIR)/vls_top.lef
	awk '/pin\("scan_en"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { arc = 1 } \
		arc && /rise_constraint/ { table = 1; print; next } \
		table && /}/ { pin = arc = table = 0 } \
		table { line = $$0; out = ""; \
			while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
				out = out substr(line, 1, RSTART - 1) sprintf("%.2f", 1.1 * substr(line, RSTART, RLENGTH)); \
				line = substr(line, RSTART + RLENGTH) } \
			$$0 = out line } { print }' \
		$(TOP_VIEWS)/vls_top_SS.lib > $(ABSTRACT_CHECK_DIR)/vls_top_SS.lib
	! cmp -s $(TOP_VIEWS)/vls_top.lef $(ABSTRACT_CHECK_DIR)/vls_top.lef
	! cmp -s $(TOP_VIEWS)/vls_top_SS.lib $(ABSTRACT_CHECK_DIR)/vls_top_SS.lib
	if $(call check_abstract,$(ABSTRACT_CHECK_DIR)/vls_top.lef,$(TOP_VIEWS),SS) > $(ABSTRACT_CHECK_DIR)/moved_pin.log; then \
		echo "test-check-abstract-top: the check passed a moved pin" >&2; exit 1; fi
	grep -A1 '^FAIL pins' $(ABSTRACT_CHECK_DIR)/moved_pin.log | grep -F 'pin instr_data[0]:'
	if $(call check_abstract,$(TOP_VIEWS)/vls_top.lef,$(ABSTRACT_CHECK_DIR),SS) > $(ABSTRACT_CHECK_DIR)/longer_arc.log; then \
		echo "test-check-abstract-top: the check passed a setup arc 10% longer" >&2; exit 1; fi
	grep '^FAIL timing SS setup' $(ABSTRACT_CHECK_DIR)/longer_arc.log
	grep -F '  scan_en rise: view' $(ABSTRACT_CHECK_DIR)/longer_arc.log

# INTEGRATION CONSTRAINTS
# Written back by the timer, each grade's integration SDC in each mode must equal that grade's own SDC of the
# mode but for the derates, which the chip sets for itself. Both grades share the shift SDC.
INTEGRATION_GRADES := vls_top vls_top_1ghz
INTEGRATION_CHECK_DIR := $(BACKEND_TOP_DIR)/integration

# $(call write_constraints,SDC,OUT[,MODE])
write_constraints = env PLATFORM_DIR=$(PLATFORM_DIR) LANE_VIEWS=$(ROUTED_LANE_VIEWS) NETLIST=$(BACKEND_TOP_DIR)/final.v \
	SDC=$(1) OUT=$(2) $(if $(3),MODE=$(3)) sta -no_init -no_splash -exit scripts/write_constraints.tcl > $(2).log 2>&1 \
	|| { tail -5 $(2).log; exit 1; }

# $(call compare_constraints,INTEGRATION_SDC,DIR,MODE,SDC)
compare_constraints = $(call write_constraints,$(4),$(2)/$(3).sdc) \
	&& $(call write_constraints,$(1),$(2)/integration_$(3).sdc,$(3)) \
	&& grep -q '^create_clock' $(2)/$(3).sdc && grep -q '^create_clock' $(2)/integration_$(3).sdc \
	&& diff <(grep -v -e '^\#' -e '^set_timing_derate' $(2)/$(3).sdc) <(grep -v '^\#' $(2)/integration_$(3).sdc) \
	> $(2)/$(3).diff && echo "integration SDC: $(1) in $(3) mode equal to $(4)"

INTEGRATION_COMMON := $(call hashed,constraints/vls_top.shift.sdc constraints/derates.sdc scripts/write_constraints.tcl) \
	$(BACKEND_TOP_DIR)/final.v $(ROUTED_LANE_VIEWS)/vls_lane_SS.lib
INTEGRATION_EQUAL := $(foreach grade,$(INTEGRATION_GRADES),$(INTEGRATION_CHECK_DIR)/$(grade)/equal)

$(INTEGRATION_EQUAL): $(INTEGRATION_CHECK_DIR)/%/equal: $(call hashed,constraints/%.integration.sdc constraints/%.func.sdc) \
		$(INTEGRATION_COMMON)
	mkdir -p $(@D)
	$(call compare_constraints,constraints/$*.integration.sdc,$(@D),func,constraints/$*.func.sdc)
	$(call compare_constraints,constraints/$*.integration.sdc,$(@D),shift,constraints/vls_top.shift.sdc)
	touch $@

# One stamp for both grades, which the hand-off of a release build (flow/release_handoff.mk) waits for
$(INTEGRATION_CHECK_DIR)/equal: $(INTEGRATION_EQUAL)
	touch $@

check-integration-sdc: $(INTEGRATION_CHECK_DIR)/equal

# The check must fail on a copy of each grade's file whose load and store inputs have a wider budget: 600 ps in
# place of 530 at 850 MHz, and at 1 GHz the 530 ps of the slower grade in place of 451
INTEGRATION_BAD_DIR := $(CHECKS_DIR)/integration

# $(call integration_must_fail,GRADE,BUDGET,WIDER)
integration_must_fail = mkdir -p $(INTEGRATION_BAD_DIR)/$(1) \
	&& sed 's/-max $(2) /-max $(3) /' constraints/$(1).integration.sdc > $(INTEGRATION_BAD_DIR)/$(1)/wider.sdc \
	&& ! cmp -s constraints/$(1).integration.sdc $(INTEGRATION_BAD_DIR)/$(1)/wider.sdc \
	&& if $(call compare_constraints,$(INTEGRATION_BAD_DIR)/$(1)/wider.sdc,$(INTEGRATION_BAD_DIR)/$(1),func,constraints/$(1).func.sdc); then \
		echo "test-check-integration-sdc: the check passed a wider input budget in $(1)" >&2; exit 1; fi \
	&& grep -m1 '^> set_input_delay $(3)' $(INTEGRATION_BAD_DIR)/$(1)/func.diff

test-check-integration-sdc: $(call hashed,$(foreach grade,$(INTEGRATION_GRADES),constraints/$(grade).integration.sdc \
		constraints/$(grade).func.sdc)) $(INTEGRATION_COMMON)
	rm -rf $(INTEGRATION_BAD_DIR)
	$(call integration_must_fail,vls_top,530,600)
	$(call integration_must_fail,vls_top_1ghz,451,530)

# NETLISTS WITH SUPPLY PINS
$(ROUTED_LANE_DIR)/final_pg.v: $(call hashed,$(ROUTED_LANE_DIR)/10_route.odb flow/supply_netlist.tcl $(FLOW_COMMON) \
		flow/settings/vls_lane.tcl)
	ROUTED_STAGE=10_route $(call run_layout,flow/supply_netlist.tcl,vls_lane,$(ROUTED_LANE_DIR),$(ROUTED_LANE_DIR)/final_pg.log,)

$(BACKEND_TOP_DIR)/final_pg.v: $(call hashed,$(BACKEND_TOP_DIR)/$(TOP_ROUTED_STAGE).odb flow/supply_netlist.tcl $(TOP_VIEW_COMMON))
	ROUTED_STAGE=$(TOP_ROUTED_STAGE) $(call run_layout,flow/supply_netlist.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/final_pg.log,$(ROUTED_LANE_VIEWS))

# TOP WITH THE LANE BY REFERENCE
# Each lane instance refers to an empty vls_lane cell, which the lane's own GDS fills in a merge
$(BACKEND_TOP_DIR)/final_lane_ref.gds: $(call hashed,$(BACKEND_TOP_DIR)/final.def $(ROUTED_LANE_VIEWS)/vls_lane.lef \
		flow/stream_gds.py $(PLATFORM_STAMP))
	$(PYTHON_EXE) flow/stream_gds.py --def $(BACKEND_TOP_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(STREAM_LEFS) $(ROUTED_LANE_VIEWS)/vls_lane.lef) $(addprefix --gds ,$(STREAM_GDS)) \
		--black-box 'fakeram*' --black-box vls_lane --out $@

# HAND-OFF FOLDER
# Rebuilt whole on every call, so that the manifest names the present commit and sign-off reports
LANE_HANDOFF := $(foreach corner,$(CORNERS),vls_lane/vls_lane_$(corner).lib=$(ROUTED_LANE_VIEWS)/vls_lane_$(corner).lib \
	vls_lane/vls_lane_$(corner).spef=$(ROUTED_LANE_DIR)/final_$(corner).spef) \
	vls_lane/vls_lane.gds=$(ROUTED_LANE_DIR)/final.gds vls_lane/vls_lane.lef=$(ROUTED_LANE_VIEWS)/vls_lane.lef \
	vls_lane/vls_lane.v=$(ROUTED_LANE_DIR)/final.v vls_lane/vls_lane_pg.v=$(ROUTED_LANE_DIR)/final_pg.v
TOP_HANDOFF := $(foreach corner,$(CORNERS),vls_top/vls_top_$(corner).lib=$(TOP_VIEWS)/vls_top_$(corner).lib \
	vls_top/vls_top_$(corner).spef=$(BACKEND_TOP_DIR)/final_$(corner).spef) \
	vls_top/vls_top.gds=$(BACKEND_TOP_DIR)/final.gds vls_top/vls_top_lane_ref.gds=$(BACKEND_TOP_DIR)/final_lane_ref.gds \
	vls_top/vls_top.lef=$(TOP_VIEWS)/vls_top.lef \
	vls_top/vls_top.v=$(BACKEND_TOP_DIR)/final.v vls_top/vls_top_pg.v=$(BACKEND_TOP_DIR)/final_pg.v
CONSTRAINT_HANDOFF := $(foreach sdc,vls_lane.func vls_lane_1ghz.func vls_lane.shift vls_top.func vls_top_1ghz.func \
	vls_top.shift vls_top.integration vls_top_1ghz.integration derates,constraints/$(sdc).sdc=constraints/$(sdc).sdc) \
	constraints/vls_lane.views.sdc=$(ROUTED_LANE_DIR)/views.sdc constraints/vls_top.views.sdc=$(BACKEND_TOP_DIR)/views.sdc
HANDOFF_VIEWS := $(foreach corner,$(CORNERS), \
	vls_lane/vls_lane_$(corner).lib=constraints/vls_lane.views.sdc,vls_lane/vls_lane_$(corner).spef \
	vls_top/vls_top_$(corner).lib=constraints/vls_top.views.sdc,vls_top/vls_top_$(corner).spef)
HANDOFF_SOURCES := $(foreach pair,$(LANE_HANDOFF) $(TOP_HANDOFF) $(CONSTRAINT_HANDOFF),$(lastword $(subst =, ,$(pair))))
SCAN_HANDOFF := vls_lane/vls_lane.scan_chains.csv vls_lane/vls_lane.scan_order.csv vls_top/vls_top.scan_chains.csv \
	vls_top/vls_top.scan_order.csv
# The spare cells of each level, for the chip's metal-only changes; the top's are marked used from its change list
SPARE_HANDOFF := vls_lane/vls_lane.spares.csv=$(ROUTED_LANE_DIR)/final.def vls_top/vls_top.spares.csv=$(BACKEND_TOP_DIR)/final.def

# The chains go out only once their shift check has passed on the final netlists, and the integration SDC of
# each grade only once it equals that grade's own. make signoff leaves the report of each configuration in
# build/signoff, while make signoff-top on its own writes either top grade to SIGNOFF_TOP_OUT, so a report found
# there counts only for the configuration that it names.
handoff: $(HANDOFF_SOURCES) $(ROUTED_LANE_DIR)/scan_shift_final.log $(BACKEND_TOP_DIR)/scan_shift_final.log \
		$(INTEGRATION_CHECK_DIR)/equal
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/vls_lane $(HANDOFF_DIR)/vls_top
	python3 scripts/scan_chains.py $(ROUTED_LANE_DIR)/scan_chains_final.txt --clock clk --hold scan_en=1 \
		--chains $(HANDOFF_DIR)/vls_lane/vls_lane.scan_chains.csv --order $(HANDOFF_DIR)/vls_lane/vls_lane.scan_order.csv
	python3 scripts/scan_chains.py $(TOP_CHAINS_FINAL) --clock scan_clk --hold scan_mode=1 \
		--hold scan_en=1 --chains $(HANDOFF_DIR)/vls_top/vls_top.scan_chains.csv \
		--order $(HANDOFF_DIR)/vls_top/vls_top.scan_order.csv
	$(foreach pair,$(SPARE_HANDOFF),python3 scripts/spare_list.py $(lastword $(subst =, ,$(pair))) \
		$(if $(filter vls_top/%,$(pair)),$(TOP_CHANGES)) --out $(HANDOFF_DIR)/$(firstword $(subst =, ,$(pair)));)
	python3 scripts/handoff.py --dir $(HANDOFF_DIR) $(addprefix --copy ,$(LANE_HANDOFF) $(TOP_HANDOFF) $(CONSTRAINT_HANDOFF)) \
		$(foreach file,$(filter vls_lane/%,$(SCAN_HANDOFF)),--made $(file)=$(ROUTED_LANE_DIR)/scan_chains_final.txt) \
		$(foreach file,$(filter vls_top/%,$(SCAN_HANDOFF)),--made $(file)=$(TOP_CHAINS_FINAL)) \
		$(addprefix --made ,$(SPARE_HANDOFF)) \
		$(addprefix --view ,$(HANDOFF_VIEWS)) \
		--signoff vls_lane=build/signoff/vls_lane/report.json \
		--signoff vls_lane_1ghz=build/signoff/vls_lane_1ghz/report.json \
		--signoff vls_top=build/signoff/vls_top/report.json,$(SIGNOFF_TOP_OUT)/report.json \
		--signoff vls_top_1ghz=build/signoff/vls_top_1ghz/report.json,$(SIGNOFF_TOP_OUT)/report.json \
		--check abstract=$(TOP_VIEWS)/check_abstract.log,vls_top/vls_top.lef,vls_top/vls_top_SS.lib,vls_top/vls_top_TT.lib,vls_top/vls_top_FF.lib

# VIEWS AGAINST EARLIER RELEASES
# Each corner's view of the top against that of a release's own build, read at zero slew and load
COMPARED_RELEASES := 1.0 1.1 2.0 2.1
release_views = $(RELEASE_$(subst .,_,$(1))_DIR)/build/backend-top/abstract
compare_views = python3 scripts/compare_views.py $(foreach corner,$(CORNERS),--corner $(corner)=$(1)/vls_top_$(corner).lib,$(2)/vls_top_$(corner).lib)

# Release 2.2 touches no path to a port, so its views must stay within 2 ps or 2% of release 2.1's on every arc
views_within = $(if $(filter 2.1,$(1)),--within-ps 2 --within-percent 2)
$(addprefix compare-views-,$(COMPARED_RELEASES)): compare-views-%: release-% top-abstract
	$(call compare_views,$(call release_views,$*),$(TOP_VIEWS)) $(call views_within,$*) | tee $(TOP_VIEWS)/compare_$*.txt

# The comparison must fail on a missing view and on a view cut off in its middle
VIEWS_CHECK_DIR = $(CHECKS_DIR)/views-$*
$(addprefix test-compare-views-,$(COMPARED_RELEASES)): test-compare-views-%: release-% top-abstract
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	for corner in $(CORNERS); do cp $(TOP_VIEWS)/vls_top_$$corner.lib $(VIEWS_CHECK_DIR)/; done
	rm $(VIEWS_CHECK_DIR)/vls_top_TT.lib
	if $(call compare_views,$(call release_views,$*),$(VIEWS_CHECK_DIR)) > $(VIEWS_CHECK_DIR)/missing.log; then \
		echo "$@: the comparison passed a missing view" >&2; exit 1; fi
	grep '^FAIL TT: missing' $(VIEWS_CHECK_DIR)/missing.log
	head -c 200000 $(TOP_VIEWS)/vls_top_TT.lib > $(VIEWS_CHECK_DIR)/vls_top_TT.lib
	if $(call compare_views,$(call release_views,$*),$(VIEWS_CHECK_DIR)) > $(VIEWS_CHECK_DIR)/cut.log; then \
		echo "$@: the comparison passed a view cut off" >&2; exit 1; fi
	grep '^FAIL' $(VIEWS_CHECK_DIR)/cut.log

# LANE AGAINST EARLIER RELEASES
# The lane's hand-off files of this build against a release's manifest. A GDS is told equal apart from its write
# dates only against a copy of that release's hand-off folder (RELEASE_1_0_REFERENCE, RELEASE_1_1_REFERENCE or RELEASE_2_0_REFERENCE).
LANE_HANDOFF_FILES := $(addprefix vls_lane/vls_lane,.gds .lef .scan_chains.csv .scan_order.csv .v _pg.v \
	$(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef)) \
	$(addprefix constraints/,derates.sdc vls_lane.func.sdc vls_lane.shift.sdc vls_lane.views.sdc)
release_reference = $(RELEASE_$(subst .,_,$(1))_REFERENCE)

$(addprefix compare-lane-,$(COMPARED_RELEASES)): compare-lane-%: handoff
	$(call compare_release,$*,doc/releases.rst,.,$(addprefix --only ,$(LANE_HANDOFF_FILES)) \
		$(if $(call release_reference,$*),--reference $(call release_reference,$*))) | tee $(HANDOFF_DIR)/compare_lane_$*.txt
