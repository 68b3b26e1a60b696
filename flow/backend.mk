# LANE BACKEND
# The stages after placement may run in a folder of their own, which then holds a placed lane
BACKEND_LANE_DIR ?= build/backend-lane

# The backend starts from a copy of the placed lane, so that its finished views never replace the placed ones
$(BACKEND_LANE_DIR)/7_place.odb: $(call hashed,$(LANE_DIR)/7_place.odb)
	mkdir -p $(@D)
	cp $(LANE_DIR)/7_place.odb $@
BACKEND_COMMON := $(FLOW_COMMON) flow/settings/vls_lane.tcl
BACKEND_CORNERS := flow/corners.tcl
SIGNOFF_LANE_OUT ?=

.PHONY: scan-lane cts-lane route-lane finish-lane signoff-lane test-scan-shift check-scan-final

# SCAN
$(BACKEND_LANE_DIR)/8_stitch.odb $(BACKEND_LANE_DIR)/8_stitch.v $(BACKEND_LANE_DIR)/scan_chains.txt &: \
		$(call hashed,$(BACKEND_LANE_DIR)/7_place.odb flow/scan_stitch.tcl $(BACKEND_COMMON))
	$(call run_layout,flow/scan_stitch.tcl,vls_lane,$(BACKEND_LANE_DIR),$(BACKEND_LANE_DIR)/8_stitch.log,)

# A shift through every chain of a netlist, with the kit's cell models
# $(call scan_shift,NETLIST,WORK_DIR,LOG,CHAIN_FILE)
scan_shift = scripts/scan_shift.py $(1) --chains $(4) --work $(2) > $(3).part 2>&1 \
	|| { cat $(3).part; exit 1; }; mv $(3).part $(3); tail -1 $(3)

$(BACKEND_LANE_DIR)/scan_shift.log: $(call hashed,$(BACKEND_LANE_DIR)/8_stitch.v $(BACKEND_LANE_DIR)/scan_chains.txt scripts/scan_shift.py)
	$(call scan_shift,$(BACKEND_LANE_DIR)/8_stitch.v,$(BACKEND_LANE_DIR)/scan_shift,$@,$(BACKEND_LANE_DIR)/scan_chains.txt)

# The final netlist is checked against the order that the clock tree stage left
$(BACKEND_LANE_DIR)/scan_shift_final.log: $(call hashed,$(BACKEND_LANE_DIR)/final.v $(BACKEND_LANE_DIR)/scan_chains_final.txt \
		scripts/scan_shift.py)
	$(call scan_shift,$(BACKEND_LANE_DIR)/final.v,$(BACKEND_LANE_DIR)/scan_shift_final,$@,$(BACKEND_LANE_DIR)/scan_chains_final.txt)

scan-lane: $(BACKEND_LANE_DIR)/8_stitch.odb $(BACKEND_LANE_DIR)/scan_shift.log

# The check must fail on a copy of the netlist whose first scan input is tied low
test-scan-shift: $(BACKEND_LANE_DIR)/8_stitch.v $(BACKEND_LANE_DIR)/scan_chains.txt
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $< > $(BACKEND_LANE_DIR)/broken_chain.v
	if scripts/scan_shift.py $(BACKEND_LANE_DIR)/broken_chain.v --chains $(BACKEND_LANE_DIR)/scan_chains.txt \
		--work $(BACKEND_LANE_DIR)/scan_shift_broken > $(BACKEND_LANE_DIR)/broken_chain.log 2>&1; then \
		echo "test-scan-shift: the check passed a broken chain" >&2; exit 1; fi
	cat $(BACKEND_LANE_DIR)/broken_chain.log

# CLOCK TREE AND ROUTING
# The tree stage also takes each chain leaf by leaf and writes the final order
$(BACKEND_LANE_DIR)/9_cts.odb $(BACKEND_LANE_DIR)/scan_chains_final.txt &: $(call hashed,$(BACKEND_LANE_DIR)/8_stitch.odb \
		$(BACKEND_LANE_DIR)/scan_chains.txt flow/cts.tcl flow/scan_reorder.tcl $(BACKEND_CORNERS) $(BACKEND_COMMON))
	$(call run_layout,flow/cts.tcl,vls_lane,$(BACKEND_LANE_DIR),$(BACKEND_LANE_DIR)/9_cts.log,)

$(BACKEND_LANE_DIR)/10_route.odb: $(call hashed,$(BACKEND_LANE_DIR)/9_cts.odb flow/route.tcl $(BACKEND_CORNERS) $(BACKEND_COMMON))
	$(call run_layout,flow/route.tcl,vls_lane,$(BACKEND_LANE_DIR),$(BACKEND_LANE_DIR)/10_route.log,)

cts-lane: $(BACKEND_LANE_DIR)/9_cts.odb
route-lane: $(BACKEND_LANE_DIR)/10_route.odb

# FINISHED LANE
# Timing views come from an SDC without driving cells, one corner a session
$(BACKEND_LANE_DIR)/views.sdc: $(call hashed,$(LANE_SDC))
	grep -v '^[[:space:]]*set_driving_cell' $(LANE_SDC) > $@

FINISH_INPUTS := $(call hashed,$(BACKEND_LANE_DIR)/10_route.odb $(BACKEND_LANE_DIR)/views.sdc flow/finish.tcl $(BACKEND_COMMON))
FINISH_VIEWS := $(BACKEND_LANE_DIR)/abstract
$(BACKEND_LANE_DIR)/final.def $(BACKEND_LANE_DIR)/final.v $(FINISH_VIEWS)/vls_lane.lef $(FINISH_VIEWS)/vls_lane_SS.lib &: $(FINISH_INPUTS)
	$(call run_layout,flow/finish.tcl,vls_lane,$(BACKEND_LANE_DIR),$(BACKEND_LANE_DIR)/finish_SS.log,,SS)
$(FINISH_VIEWS)/vls_lane_TT.lib: $(FINISH_INPUTS)
	$(call run_layout,flow/finish.tcl,vls_lane,$(BACKEND_LANE_DIR),$(BACKEND_LANE_DIR)/finish_TT.log,,TT)
$(FINISH_VIEWS)/vls_lane_FF.lib: $(FINISH_INPUTS)
	$(call run_layout,flow/finish.tcl,vls_lane,$(BACKEND_LANE_DIR),$(BACKEND_LANE_DIR)/finish_FF.log,,FF)

# The memories have no layout and stay black boxes
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BACKEND_LANE_DIR)/final.gds: $(call hashed,$(BACKEND_LANE_DIR)/final.def flow/stream_gds.py $(PLATFORM_STAMP))
	$(PYTHON_EXE) flow/stream_gds.py --def $(BACKEND_LANE_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) --black-box 'fakeram*' --out $@

check-scan-final: $(BACKEND_LANE_DIR)/scan_shift_final.log

finish-lane: $(BACKEND_LANE_DIR)/final.gds $(FINISH_VIEWS)/vls_lane.lef \
	$(foreach corner,$(CORNERS),$(FINISH_VIEWS)/vls_lane_$(corner).lib)

# SIGN-OFF
# Copies of the configurations whose files point into this folder
SIGNOFF_LANE_CONFIG ?= vls_lane

$(BACKEND_LANE_DIR)/vls_lane.common.toml: $(call hashed,signoff/vls_lane.common.toml)
	sed 's|"$(LANE_DIR)/|"$(BACKEND_LANE_DIR)/|' signoff/vls_lane.common.toml > $@

$(BACKEND_LANE_DIR)/vls_lane.toml $(BACKEND_LANE_DIR)/vls_lane_1ghz.toml: $(BACKEND_LANE_DIR)/%.toml: $(call hashed,signoff/%.toml) \
		$(BACKEND_LANE_DIR)/vls_lane.common.toml
	sed 's|"signoff/vls_lane.common.toml"|"$(BACKEND_LANE_DIR)/vls_lane.common.toml"|' signoff/$*.toml > $@

signoff-lane: $(BACKEND_LANE_DIR)/$(SIGNOFF_LANE_CONFIG).toml $(BACKEND_LANE_DIR)/final.gds $(BACKEND_LANE_DIR)/final.v
	signoff run $< $(if $(SIGNOFF_LANE_OUT),--out $(SIGNOFF_LANE_OUT)) $(SIGNOFF_LANE_ARGS)
