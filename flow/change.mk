# METAL-ONLY CHANGE
# Release 2.2 connects spare cells of release 2.1's routed top. The change starts from a copy of the routed
# database that make release-2.1 builds from 2.1's commit, and never from this checkout's synthesis. The lane
# is this checkout's build, which is 2.1's lane byte for byte since its sources have not changed
# (compare-lane-2.1).
CHANGE_BASE_DIR := $(RELEASE_2_1_DIR)/build/backend-top
CHANGE_LIST ?= flow/settings/vls_top_changes.txt
CHANGE_START := 11_route_2.1
CHANGE_EQUIV_DIR := $(BACKEND_TOP_DIR)/change_equiv

.PHONY: base-top change-top route-change-top test-change-top timing-room-change timing-room-change-final check-lane-2.1

# BASE
# Copied again on every call; a copy whose content has not moved leaves every later stage as it is
base-top: release-2.1
	mkdir -p $(BACKEND_TOP_DIR)
	cmp -s $(CHANGE_BASE_DIR)/11_route.odb $(BACKEND_TOP_DIR)/$(CHANGE_START).odb \
		|| cp $(CHANGE_BASE_DIR)/11_route.odb $(BACKEND_TOP_DIR)/$(CHANGE_START).odb
	cmp -s $(CHANGE_BASE_DIR)/scan_chains_final.txt $(BACKEND_TOP_DIR)/scan_chains_2.1.txt \
		|| cp $(CHANGE_BASE_DIR)/scan_chains_final.txt $(BACKEND_TOP_DIR)/scan_chains_2.1.txt

$(BACKEND_TOP_DIR)/$(CHANGE_START).odb $(BACKEND_TOP_DIR)/scan_chains_2.1.txt: base-top

# PROOF
# In two steps, since the RTL against the changed netlist finds no relation between the registers in 1,500 s
# (tools/README.rst). The synthesis of this checkout's RTL is proved against that RTL with its stages as hints,
# and the changed netlist against that synthesis register by register, in functional mode. The used spare flop
# is named in the proof's copy for the register that it holds.
CHANGE_REGISTERS := spare_047_flop=u_dispatch.u_config.stalled_bit$$_DFF_P_
TOP_EQUIV_ENV := EQUIV_BLOCK_LIBS=$(ROUTED_LANE_VIEWS)/vls_lane_SS.lib EQUIV_HOLD="scan_en=0 scan_mode=0" EQUIV_TOP_CLOCKS=1

$(CHANGE_EQUIV_DIR)/rtl.passed: $(call hashed,$(BACKEND_TOP_DIR)/1_synth.v $(TOP_RTL) tools/equiv_change.sh tools/equiv.py \
		tools/equiv_stages.tcl)
	$(call run_synth_stages,vls_top,$(TOP_RTL),$(TOP_SDC),$(CHANGE_EQUIV_DIR)/synth,vls_lane,$(ROUTED_LANE_VIEWS)/vls_lane_SS.lib)
	cmp $(CHANGE_EQUIV_DIR)/synth/synth.v $(BACKEND_TOP_DIR)/1_synth.v
	$(TOP_EQUIV_ENV) EQUIV_GOLDEN_X=dont_care EQUIV_HINTS=$(CHANGE_EQUIV_DIR)/synth/stages \
		$(call run_equiv_change,vls_top,$(BACKEND_TOP_DIR)/1_synth.v,$(CHANGE_EQUIV_DIR)/rtl,$(TOP_RTL))
	touch $@

# $(call change_equiv,NETLIST,FOLDER)
change_equiv = $(TOP_EQUIV_ENV) EQUIV_GOLDEN_NETLIST=$(BACKEND_TOP_DIR)/1_synth.v EQUIV_PAIRED=1 \
	EQUIV_RENAME='$(CHANGE_REGISTERS)' $(call run_equiv_change,vls_top,$(1),$(2))

# CHANGE
# The stage fails, and leaves no database, unless the changed netlist is proved equal to the RTL
# $(call apply_change,LIST,FOLDER,LOG)
apply_change = CHANGE_START=$(CHANGE_START) CHANGE_LIST=$(1) \
	$(call layout_command,flow/top_change.tcl,vls_top,$(2),$(ROUTED_LANE_VIEWS)) > $(3) 2>&1

CHANGE_INPUTS := $(call hashed,$(BACKEND_TOP_DIR)/$(CHANGE_START).odb $(CHANGE_LIST) flow/change.tcl \
	$(TOP_BACKEND_COMMON)) $(TOP_VIEW_HASHES)
$(BACKEND_TOP_DIR)/12_change.odb $(BACKEND_TOP_DIR)/12_change.v $(BACKEND_TOP_DIR)/12_change.nets &: $(CHANGE_INPUTS) \
		$(call hashed,flow/top_change.tcl $(BACKEND_TOP_DIR)/1_synth.v) $(CHANGE_EQUIV_DIR)/rtl.passed
	$(call apply_change,$(CHANGE_LIST),$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/12_change.log) \
		|| { tail -20 $(BACKEND_TOP_DIR)/12_change.log; exit 1; }
	grep '^change:' $(BACKEND_TOP_DIR)/12_change.log
	$(call change_equiv,$(BACKEND_TOP_DIR)/12_change.v,$(CHANGE_EQUIV_DIR)/netlist) 2>&1 | tee $(BACKEND_TOP_DIR)/12_change_equiv.log

change-top: $(BACKEND_TOP_DIR)/12_change.odb

# The stage must stop on a change list with one input on the wrong net: the spare gate that sets STALLED
# reads the write decode of STATUS in place of the stall
CHANGE_CHECK_DIR := $(CHECKS_DIR)/change
CHANGE_WRONG_INSTANCE := spare_047_aoi21
CHANGE_WRONG_PIN := A1
CHANGE_WRONG_NET := _24018_
test-change-top: $(BACKEND_TOP_DIR)/$(CHANGE_START).odb $(CHANGE_LIST) $(TOP_VIEW_HASHES)
	rm -rf $(CHANGE_CHECK_DIR) && mkdir -p $(CHANGE_CHECK_DIR)
	cp $(BACKEND_TOP_DIR)/$(CHANGE_START).odb $(CHANGE_CHECK_DIR)/
	awk '$$1 == "$(CHANGE_WRONG_INSTANCE)" && $$2 == "$(CHANGE_WRONG_PIN)" { $$4 = "$(CHANGE_WRONG_NET)" } { print }' \
		$(CHANGE_LIST) > $(CHANGE_CHECK_DIR)/wrong_net.txt
	test $$(diff $(CHANGE_LIST) $(CHANGE_CHECK_DIR)/wrong_net.txt | grep -c '^>') -eq 1
	$(call apply_change,$(CHANGE_CHECK_DIR)/wrong_net.txt,$(CHANGE_CHECK_DIR),$(CHANGE_CHECK_DIR)/12_change.log) \
		|| { tail -20 $(CHANGE_CHECK_DIR)/12_change.log; exit 1; }
	if $(call change_equiv,$(CHANGE_CHECK_DIR)/12_change.v,$(CHANGE_CHECK_DIR)/equiv) > $(CHANGE_CHECK_DIR)/equiv.log 2>&1; then \
		echo "test-change-top: the proof passed a change with an input on the wrong net" >&2; exit 1; fi
	grep -m1 'differs from its reference' $(CHANGE_CHECK_DIR)/equiv.log

# ROUTE
# The change list applied again inside an incremental route of the copy of 2.1's routed top. The netlist that
# the router writes must be the one that the proof took.
$(BACKEND_TOP_DIR)/13_change_route.odb $(BACKEND_TOP_DIR)/13_change_route.v &: $(CHANGE_INPUTS) \
		$(call hashed,flow/top_change_route.tcl $(BACKEND_TOP_DIR)/12_change.v)
	CHANGE_START=$(CHANGE_START) CHANGE_LIST=$(CHANGE_LIST) $(call run_layout,flow/top_change_route.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/13_change_route.log,$(ROUTED_LANE_VIEWS))
	cmp $(BACKEND_TOP_DIR)/12_change.v $(BACKEND_TOP_DIR)/13_change_route.v

route-change-top: $(BACKEND_TOP_DIR)/13_change_route.odb

# SCAN CHAINS
# 2.1's chain file with the used spare flop in its place and the polarity of each register after it read again
$(TOP_CHAINS_FINAL): $(call hashed,$(BACKEND_TOP_DIR)/scan_chains_2.1.txt $(BACKEND_TOP_DIR)/12_change.v $(CHANGE_LIST) \
		scripts/chain_change.py)
	python3 scripts/chain_change.py $(BACKEND_TOP_DIR)/scan_chains_2.1.txt --netlist $(BACKEND_TOP_DIR)/12_change.v \
		--top vls_top --changes $(CHANGE_LIST) --out $@.part
	mv $@.part $@

# TIMING ROOM
# The nets that the change reads or cuts, on 2.1's finished top and lane, at SS at both grades, for the choice of
# spares before the change is specified
CHANGE_NETS := flow/settings/vls_top_change_nets.txt
CHANGE_ROOM_DIR := build/change-room
$(CHANGE_ROOM_DIR)/nets_%.txt: $(CHANGE_NETS) scripts/timing_room.tcl $(PLATFORM_STAMP) | release-2.1
	mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(CHANGE_BASE_DIR) LANE_DIR=$(RELEASE_2_1_DIR)/build/backend-lane \
		WORK=$(@D) PART=nets GRADE=$* NETS_FILE=$(CHANGE_NETS) sta -no_init -no_splash -exit -threads $(THREADS) \
		scripts/timing_room.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }
	grep '^NET ' $(@:.txt=.log) > $@.part
	test $$(wc -l < $@.part) -eq $$(grep -c '^[^#]' $(CHANGE_NETS))
	mv $@.part $@
	cat $@

timing-room-change: $(CHANGE_ROOM_DIR)/nets_850.txt $(CHANGE_ROOM_DIR)/nets_1000.txt

# LANE
# The lane's hand-off files against release 2.1's manifest. The release build's lane GDS, set to the second at which
# run 032 found it equal to the manifest's file, serves as the reference for this build's, which differs in its
# write dates alone.
RELEASE_2_1_LANE_GDS_SHA := 02bf3921dc08345e3c836528ed603bab7553c52599086a90c0936f7171970a61
RELEASE_2_1_LANE_GDS_DATE := 2026-12-21T06:20:35
LANE_2_1_REFERENCE := $(RELEASE_CHECKS_DIR)/reference-2.1
check-lane-2.1: release-2.1
	rm -rf $(LANE_2_1_REFERENCE) && mkdir -p $(LANE_2_1_REFERENCE)/vls_lane
	python3 scripts/gds_dates.py $(RELEASE_2_1_DIR)/build/backend-lane/final.gds --sha256 $(RELEASE_2_1_LANE_GDS_SHA) \
		--start $(RELEASE_2_1_LANE_GDS_DATE) --end $(RELEASE_2_1_LANE_GDS_DATE) --out $(LANE_2_1_REFERENCE)/vls_lane/vls_lane.gds
	$(MAKE) --no-print-directory compare-lane-2.1 RELEASE_2_1_REFERENCE=$(LANE_2_1_REFERENCE)

# The nets that the used spares drive, on this build's finished top, at SS at both grades
CHANGE_PATHS := flow/settings/vls_top_change_paths.txt
$(CHANGE_ROOM_DIR)/paths_%.txt: $(CHANGE_PATHS) scripts/timing_room.tcl $(FLAT_TIMING_INPUTS)
	mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(BACKEND_TOP_DIR) LANE_DIR=$(ROUTED_LANE_DIR) \
		WORK=$(@D) PART=nets GRADE=$* NETS_FILE=$(CHANGE_PATHS) sta -no_init -no_splash -exit -threads $(THREADS) \
		scripts/timing_room.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }
	grep '^NET ' $(@:.txt=.log) > $@.part
	test $$(wc -l < $@.part) -eq $$(grep -c '^[^#]' $(CHANGE_PATHS))
	mv $@.part $@
	cat $@

timing-room-change-final: $(CHANGE_ROOM_DIR)/paths_850.txt $(CHANGE_ROOM_DIR)/paths_1000.txt
