# TOP BACKEND
# The top from synthesis to GDS on the routed lane, in a folder of its own
BACKEND_TOP_DIR ?= build/backend-top
ROUTED_LANE_DIR ?= build/backend-lane
ROUTED_LANE_VIEWS := $(ROUTED_LANE_DIR)/abstract
TOP_VIEW_HASHES := $(call hashed,$(ROUTED_LANE_VIEWS)/vls_lane.lef \
	$(foreach corner,$(CORNERS),$(ROUTED_LANE_VIEWS)/vls_lane_$(corner).lib))
TOP_BACKEND_COMMON := $(FLOW_COMMON) flow/settings/vls_top.tcl flow/corners.tcl flow/top_corners.tcl
SIGNOFF_TOP_OUT ?= $(BACKEND_TOP_DIR)/signoff
SIGNOFF_TOP_ARGS ?=

.PHONY: routed-pictures check-scan-final-top synth-top-backend place-top-backend scan-top cts-top route-top finish-top test-scan-shift-top \
	timing-room flat-timing-top test-flat-timing-top worst-paths test-worst-paths signoff-top clock-insertion

# SYNTHESIS AND PLACEMENT
$(BACKEND_TOP_DIR)/synth.vars: FORCE
	@mkdir -p $(@D)
	@echo 'SYNTH_KEEP_MIN=$(SYNTH_KEEP_MIN)' | cmp -s - $@ || echo 'SYNTH_KEEP_MIN=$(SYNTH_KEEP_MIN)' > $@

$(BACKEND_TOP_DIR)/1_synth.v: $(call hashed,$(PLATFORM_STAMP) $(BACKEND_TOP_DIR)/synth.vars) \
		$(call hashed,$(ROUTED_LANE_VIEWS)/vls_lane_SS.lib) \
		$(call hashed,$(TOP_RTL) tools/synth.tcl $(TOP_SDC) constraints/derates.sdc)
	$(call run_synth,vls_top,$(TOP_RTL),$(TOP_SDC),$(BACKEND_TOP_DIR),vls_lane,$(ROUTED_LANE_VIEWS)/vls_lane_SS.lib)
	cp $(BACKEND_TOP_DIR)/synth.v $@

$(eval $(call layout_stages,$(BACKEND_TOP_DIR),vls_top,$(ROUTED_LANE_VIEWS),$(TOP_VIEW_HASHES)))

synth-top-backend: $(BACKEND_TOP_DIR)/1_synth.v
place-top-backend: $(BACKEND_TOP_DIR)/7_place.def

# SCAN
# The lane's chain file gives the length of the chains that pass through the lanes
$(BACKEND_TOP_DIR)/8_stitch.odb $(BACKEND_TOP_DIR)/8_stitch.v $(BACKEND_TOP_DIR)/scan_chains.txt &: \
		$(call hashed,$(BACKEND_TOP_DIR)/7_place.odb $(ROUTED_LANE_DIR)/scan_chains_final.txt flow/top_stitch.tcl $(TOP_BACKEND_COMMON))
	LANE_CHAINS=$(ROUTED_LANE_DIR)/scan_chains_final.txt \
		$(call run_layout,flow/top_stitch.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/8_stitch.log,$(ROUTED_LANE_VIEWS))

# A shift through all 20 chains, the top's netlist with the lane's netlist under it
# $(call top_scan_shift,NETLIST,LANE_NETLIST,WORK_DIR[,CHAIN_FILE])
top_scan_shift = scripts/scan_shift.py $(1) --top vls_top --block-netlist $(2) \
	--chains $(if $(4),$(4),$(BACKEND_TOP_DIR)/scan_chains.txt) --clock scan_clk --hold scan_mode=1 --work $(3)

$(BACKEND_TOP_DIR)/scan_shift.log: $(call hashed,$(BACKEND_TOP_DIR)/8_stitch.v $(ROUTED_LANE_DIR)/final.v \
		$(BACKEND_TOP_DIR)/scan_chains.txt scripts/scan_shift.py)
	$(call top_scan_shift,$(BACKEND_TOP_DIR)/8_stitch.v,$(ROUTED_LANE_DIR)/final.v,$(BACKEND_TOP_DIR)/scan_shift) \
		> $@.part 2>&1 || { cat $@.part; exit 1; }
	mv $@.part $@
	tail -1 $@

$(BACKEND_TOP_DIR)/scan_shift_final.log: $(call hashed,$(BACKEND_TOP_DIR)/final.v $(ROUTED_LANE_DIR)/final.v \
		$(TOP_CHAINS_FINAL) scripts/scan_shift.py)
	$(call top_scan_shift,$(BACKEND_TOP_DIR)/final.v,$(ROUTED_LANE_DIR)/final.v,$(BACKEND_TOP_DIR)/scan_shift_final,$(TOP_CHAINS_FINAL)) \
		> $@.part 2>&1 || { cat $@.part; exit 1; }
	mv $@.part $@
	tail -1 $@

scan-top: $(BACKEND_TOP_DIR)/8_stitch.odb $(BACKEND_TOP_DIR)/scan_shift.log

# The final top's netlist, with the chains in the order of the tree stage
check-scan-final-top: $(BACKEND_TOP_DIR)/scan_shift_final.log

# The check must fail on a copy of the top netlist whose first scan input is tied low
test-scan-shift-top: $(BACKEND_TOP_DIR)/8_stitch.v $(BACKEND_TOP_DIR)/scan_chains.txt $(ROUTED_LANE_DIR)/final.v
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $< > $(BACKEND_TOP_DIR)/broken_chain.v
	if $(call top_scan_shift,$(BACKEND_TOP_DIR)/broken_chain.v,$(ROUTED_LANE_DIR)/final.v,$(BACKEND_TOP_DIR)/scan_shift_broken) \
		> $(BACKEND_TOP_DIR)/broken_chain.log 2>&1; then \
		echo "test-scan-shift-top: the check passed a broken chain" >&2; exit 1; fi
	grep -E '^(FAIL|[0-9]+ passed)' $(BACKEND_TOP_DIR)/broken_chain.log

# CLOCK TREE AND ROUTING
# The tree stage also takes each run of the top's own flops leaf by leaf and writes the final order
$(BACKEND_TOP_DIR)/9_cts.odb $(BACKEND_TOP_DIR)/scan_chains_final.txt &: $(call hashed,$(BACKEND_TOP_DIR)/8_stitch.odb \
		$(BACKEND_TOP_DIR)/scan_chains.txt flow/top_cts.tcl flow/scan_reorder.tcl $(TOP_BACKEND_COMMON)) $(TOP_VIEW_HASHES)
	$(call run_layout,flow/top_cts.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/9_cts.log,$(ROUTED_LANE_VIEWS))

$(BACKEND_TOP_DIR)/10_global_route.odb: $(call hashed,$(BACKEND_TOP_DIR)/9_cts.odb flow/top_global_route.tcl $(TOP_BACKEND_COMMON))
	$(call run_layout,flow/top_global_route.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/10_global_route.log,$(ROUTED_LANE_VIEWS))

$(BACKEND_TOP_DIR)/11_route.odb: $(call hashed,$(BACKEND_TOP_DIR)/10_global_route.odb flow/top_route.tcl $(TOP_BACKEND_COMMON))
	$(call run_layout,flow/top_route.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/11_route.log,$(ROUTED_LANE_VIEWS))

cts-top: $(BACKEND_TOP_DIR)/9_cts.odb
route-top: $(BACKEND_TOP_DIR)/11_route.odb

# FINISHED TOP
TOP_FINISH_INPUTS := $(call hashed,$(BACKEND_TOP_DIR)/$(TOP_ROUTED_STAGE).odb flow/top_finish.tcl $(TOP_BACKEND_COMMON))
top_finish = ROUTED_STAGE=$(TOP_ROUTED_STAGE) $(call run_layout,flow/top_finish.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/finish_$(1).log,$(ROUTED_LANE_VIEWS),$(1))
$(BACKEND_TOP_DIR)/final.def $(BACKEND_TOP_DIR)/final.v $(BACKEND_TOP_DIR)/final_SS.spef \
		$(BACKEND_TOP_DIR)/power_sources.toml &: $(TOP_FINISH_INPUTS)
	$(call top_finish,SS)
$(BACKEND_TOP_DIR)/final_TT.spef: $(TOP_FINISH_INPUTS) $(BACKEND_TOP_DIR)/final.def
	$(call top_finish,TT)
$(BACKEND_TOP_DIR)/final_FF.spef: $(TOP_FINISH_INPUTS) $(BACKEND_TOP_DIR)/final.def
	$(call top_finish,FF)

# Each lane instance refers to the lane's own cell, drawn from the lane's GDS; the memories stay black boxes
$(BACKEND_TOP_DIR)/final.gds: $(call hashed,$(BACKEND_TOP_DIR)/final.def $(ROUTED_LANE_DIR)/final.gds \
		$(ROUTED_LANE_VIEWS)/vls_lane.lef flow/stream_gds.py $(PLATFORM_STAMP))
	$(PYTHON_EXE) flow/stream_gds.py --def $(BACKEND_TOP_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(STREAM_LEFS) $(ROUTED_LANE_VIEWS)/vls_lane.lef) $(addprefix --gds ,$(STREAM_GDS)) \
		--block-gds $(ROUTED_LANE_DIR)/final.gds --black-box 'fakeram*' --out $@

finish-top: $(BACKEND_TOP_DIR)/final.gds $(foreach corner,$(CORNERS),$(BACKEND_TOP_DIR)/final_$(corner).spef)

# FLAT TIMING
# The top's routed netlist with the lane's under each lane instance, one mode and corner a session
FLAT_TIMING_INPUTS := $(BACKEND_TOP_DIR)/final.v $(ROUTED_LANE_DIR)/final.v scripts/flat_timing.tcl \
	$(foreach corner,SS FF,$(BACKEND_TOP_DIR)/final_$(corner).spef $(ROUTED_LANE_DIR)/final_$(corner).spef)
# $(call flat_timing,MODE,CORNER,LOG[,PERIOD_SCALE[,GRADE]])
flat_timing = env PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(BACKEND_TOP_DIR) LANE_DIR=$(ROUTED_LANE_DIR) MODE=$(1) CORNER=$(2) \
	$(if $(4),PERIOD_SCALE=$(4)) $(if $(5),GRADE=$(5)) sta -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl > $(3) 2>&1

$(BACKEND_TOP_DIR)/flat_%.log: $(FLAT_TIMING_INPUTS)
	mode_corner=$*; $(call flat_timing,$${mode_corner%_*},$${mode_corner#*_},$@.part) || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	grep '^FLAT' $@

# The 1 GHz grade has its own functional SDC; shift mode is the same at both grades
$(BACKEND_TOP_DIR)/flat_1ghz_%.log: $(FLAT_TIMING_INPUTS) constraints/vls_top_1ghz.func.sdc
	mode_corner=$*; $(call flat_timing,$${mode_corner%_*},$${mode_corner#*_},$@.part,,1ghz) || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	grep '^FLAT' $@

flat-timing-top: $(foreach run,func_SS func_FF shift_SS shift_FF 1ghz_func_SS 1ghz_func_FF,$(BACKEND_TOP_DIR)/flat_$(run).log)

# CLOCK INSERTION
# Early and late arrival at every clock pin of both levels, one mode and corner a session
CLOCK_INSERTION_RUNS := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode)_$(corner)))
$(BACKEND_TOP_DIR)/clock_%.log: $(BACKEND_TOP_DIR)/final.v $(ROUTED_LANE_DIR)/final.v scripts/clock_insertion.tcl \
		$(foreach corner,$(CORNERS),$(BACKEND_TOP_DIR)/final_$(corner).spef $(ROUTED_LANE_DIR)/final_$(corner).spef)
	mode_corner=$*; env PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(BACKEND_TOP_DIR) LANE_DIR=$(ROUTED_LANE_DIR) \
		MODE=$${mode_corner%_*} CORNER=$${mode_corner#*_} sta -no_init -no_splash -exit -threads $(THREADS) \
		scripts/clock_insertion.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	grep '^CLOCK' $@

clock-insertion: $(foreach run,$(CLOCK_INSERTION_RUNS),$(BACKEND_TOP_DIR)/clock_$(run).log)

# The check must fail when the functional clock is 10% faster than the sign-off period
test-flat-timing-top: $(FLAT_TIMING_INPUTS)
	if $(call flat_timing,func,SS,$(BACKEND_TOP_DIR)/flat_cut_period.log,0.9); then \
		echo "test-flat-timing-top: flat timing passed a 10% shorter period" >&2; exit 1; fi
	grep '^FLAT' $(BACKEND_TOP_DIR)/flat_cut_period.log

# WORST PATHS
# The worst setup paths at SS and hold paths at FF of the lane alone, of the top with the lanes as their
# timing views and of flat timing, in functional mode, one level and corner a session
WORST_PATHS_DIR := $(BACKEND_TOP_DIR)/worst_paths
WORST_PATHS_COUNT ?= 10
WORST_PATHS_TABLES := $(foreach level,lane top flat,$(WORST_PATHS_DIR)/$(level)_setup_SS.txt $(WORST_PATHS_DIR)/$(level)_hold_FF.txt)
WORST_PATHS_INPUTS := $(BACKEND_TOP_DIR)/final.v $(ROUTED_LANE_DIR)/final.v scripts/worst_paths.tcl \
	$(LANE_SDC) $(TOP_SDC) constraints/derates.sdc \
	$(foreach corner,SS FF,$(BACKEND_TOP_DIR)/final_$(corner).spef $(ROUTED_LANE_DIR)/final_$(corner).spef \
		$(ROUTED_LANE_VIEWS)/vls_lane_$(corner).lib)
# $(call worst_paths,LEVEL,CORNER,TABLE,LOG[,PATHS,LANE_DIR])
worst_paths = env PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(BACKEND_TOP_DIR) LANE_DIR=$(or $(6),$(ROUTED_LANE_DIR)) \
	LEVEL=$(1) CORNER=$(2) PATHS=$(or $(5),$(WORST_PATHS_COUNT)) TABLE=$(3) \
	sta -no_init -no_splash -exit -threads $(THREADS) scripts/worst_paths.tcl > $(4) 2>&1

$(WORST_PATHS_DIR)/%.txt: $(WORST_PATHS_INPUTS)
	@mkdir -p $(@D)
	table=$*; $(call worst_paths,$${table%%_*},$${table##*_},$@,$(@:.txt=.log)) || { tail -20 $(@:.txt=.log); exit 1; }
	grep '^WORST' $(@:.txt=.log)

# Flat timing takes the longest, so its tables come first when make runs several sessions at once
$(WORST_PATHS_DIR)/summary.txt: $(filter %/flat_setup_SS.txt %/flat_hold_FF.txt,$(WORST_PATHS_TABLES)) \
		$(WORST_PATHS_TABLES) scripts/worst_paths.py
	python3 scripts/worst_paths.py --paths $(WORST_PATHS_COUNT) $(WORST_PATHS_TABLES) > $@.part
	mv $@.part $@
	cat $@

worst-paths: $(WORST_PATHS_DIR)/summary.txt

# The report must fail on a lane folder without its netlist and on more paths than the lane has endpoints,
# and the summary on a missing table, on one with a row cut off and on one with a slack it cannot read
BAD_PATHS_DIR := $(WORST_PATHS_DIR)/bad
test-worst-paths: $(WORST_PATHS_DIR)/lane_setup_SS.txt $(WORST_PATHS_DIR)/lane_hold_FF.txt
	rm -rf $(BAD_PATHS_DIR)
	mkdir -p $(BAD_PATHS_DIR)/empty_lane
	if $(call worst_paths,lane,SS,$(BAD_PATHS_DIR)/no_netlist.txt,$(BAD_PATHS_DIR)/no_netlist.log,,$(BAD_PATHS_DIR)/empty_lane); then \
		echo "test-worst-paths: the report passed without the lane's netlist" >&2; exit 1; fi
	grep -m1 'cannot read' $(BAD_PATHS_DIR)/no_netlist.log
	if $(call worst_paths,lane,FF,$(BAD_PATHS_DIR)/too_many.txt,$(BAD_PATHS_DIR)/too_many.log,100000); then \
		echo "test-worst-paths: the report passed with fewer paths than asked" >&2; exit 1; fi
	grep -m1 'paths of 100000' $(BAD_PATHS_DIR)/too_many.log
	head -n -1 $(WORST_PATHS_DIR)/lane_setup_SS.txt > $(BAD_PATHS_DIR)/row_cut.txt
	sed '3s/^\( *1 *\)[-0-9.]*/\1none/' $(WORST_PATHS_DIR)/lane_hold_FF.txt > $(BAD_PATHS_DIR)/bad_slack.txt
	for table in missing row_cut bad_slack; do \
		if python3 scripts/worst_paths.py --paths $(WORST_PATHS_COUNT) $(BAD_PATHS_DIR)/$$table.txt \
			> $(BAD_PATHS_DIR)/$$table.log 2>&1; then \
			echo "test-worst-paths: the summary passed $$table.txt" >&2; exit 1; fi; \
		cat $(BAD_PATHS_DIR)/$$table.log; \
	done

# SIGN-OFF
# Copies of the configurations whose files and lane point into the build folders. Until the configuration
# states the bumps, the copy takes those that the finished top wrote.
SIGNOFF_TOP_CONFIG ?= vls_top

$(BACKEND_TOP_DIR)/vls_top.common.toml: $(call hashed,signoff/vls_top.common.toml $(BACKEND_TOP_DIR)/power_sources.toml) FORCE
	sed -e 's|"$(TOP_DIR)/|"$(BACKEND_TOP_DIR)/|' -e 's|^lane_views = .*|lane_views = "$(ROUTED_LANE_VIEWS)"|' \
		signoff/vls_top.common.toml > $@.part
	grep -q '^sources\.' $@.part || { printf '\n[power]\n'; cat $(BACKEND_TOP_DIR)/power_sources.toml; } >> $@.part
	mv $@.part $@

$(BACKEND_TOP_DIR)/vls_top.toml $(BACKEND_TOP_DIR)/vls_top_1ghz.toml: $(BACKEND_TOP_DIR)/%.toml: $(call hashed,signoff/%.toml) \
		$(BACKEND_TOP_DIR)/vls_top.common.toml FORCE
	sed -e 's|"signoff/vls_top.common.toml"|"$(BACKEND_TOP_DIR)/vls_top.common.toml"|' \
		-e '/^name = "vls_lane"$$/,/^lib = /s|^gds = .*|gds = "$(ROUTED_LANE_DIR)/final.gds"|' signoff/$*.toml > $@

signoff-top: $(BACKEND_TOP_DIR)/$(SIGNOFF_TOP_CONFIG).toml $(BACKEND_TOP_DIR)/final.gds $(BACKEND_TOP_DIR)/final.v
	signoff run $< --out $(SIGNOFF_TOP_OUT) $(SIGNOFF_TOP_ARGS)

# PICTURES
# The finished layouts from their GDS: the lane with its metals up to M6, the top up to M7 with each lane as a
# frame. The files in doc/images are generated by these rules and committed.
doc/images/vls_lane_routed.png: $(ROUTED_LANE_DIR)/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< --out $@ --width 300 --top-layer M6

doc/images/vls_top_routed.png: $(BACKEND_TOP_DIR)/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< --out $@ --width 900 --top-layer M7 --depth 1

routed-pictures: doc/images/vls_lane_routed.png doc/images/vls_top_routed.png

# TIMING ROOM
# Worst setup slack at SS by unit, flat, at both grades, and the delay of each spare gate with 30 um of wire
timing_room = env PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(BACKEND_TOP_DIR) LANE_DIR=$(ROUTED_LANE_DIR) WORK=$(BACKEND_TOP_DIR) \
	PART=$(1) GRADE=$(2) sta -no_init -no_splash -exit -threads $(THREADS) scripts/timing_room.tcl > $(3) 2>&1 || { tail -5 $(3); exit 1; }

$(BACKEND_TOP_DIR)/timing_room.txt: $(call hashed,$(FLAT_TIMING_INPUTS) scripts/timing_room.tcl)
	$(call timing_room,units,850,$@.850)
	$(call timing_room,units,1000,$@.1000)
	$(call timing_room,spares,,$@.spares)
	{ echo "# grade level unit registers worst_slack_ps endpoint"; \
	  sed -n 's/^UNIT /850 /p' $@.850; sed -n 's/^UNIT /1000 /p' $@.1000; \
	  echo "# spare delay_ps_lvt_30um delay_ps_rvt_2um"; sed -n 's/^SPARE //p' $@.spares; } > $@.part
	test $$(grep -c '^[0-9]' $@.part) -eq 34 && test $$(grep -c '^[A-Z]' $@.part) -eq 10
	mv $@.part $@
	cat $@

timing-room: $(BACKEND_TOP_DIR)/timing_room.txt
