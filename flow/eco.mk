# ECO
# Release 1.0's sources stay as released. Each change after it is a patch in eco/ of the RTL and its tests,
# applied to a copy of the tree, from which the top is built again on release 1.0's floorplan and pin scripts.

ECO_COPIED := Makefile $(shell git ls-files tools flow scripts constraints signoff rtl model tests tb sim designs 2>/dev/null)

.PHONY: eco-source eco-check eco-model-check eco-bench eco-bench-verilator eco-four-state test-eco-source eco-size test-eco-size

# PATCHED COPY
# One hash over the patches and every copied file, rewritten only when one of them moves. The copy's cases are
# generated again from its kernel sources, so that the patches carry sources only.
$(ECO_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_COPIED) > $(ECO_DIR)/copied.txt
	@sha256sum $(ECO_PATCHES) $(ECO_COPIED) | cmp -s - $@ || sha256sum $(ECO_PATCHES) $(ECO_COPIED) > $@

# $(call apply_eco,PATCHES,COPY)
apply_eco = rm -rf $(2) && mkdir -p $(2) && tar -cf - -T $(ECO_DIR)/copied.txt | tar -xf - -C $(2) && \
	for patch in $(1); do \
		patch -d $(2) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch > $(2).patch.log 2>&1 \
			|| { cat $(2).patch.log; echo "eco: $$patch does not apply" >&2; exit 1; }; \
	done && \
	(cd $(2) && python3 model/gen.py > gen.log 2>&1) || { tail -20 $(2)/gen.log; exit 1; }

$(ECO_SRC)/.applied: $(ECO_DIR)/inputs.sha256
	$(call apply_eco,$(ECO_PATCHES),$(ECO_SRC))
	touch $@

# The sign-off reads the design from the copy, and runs the bench from the project's root on the copy's cases
$(ECO_DESIGN): $(ECO_SRC)/.applied
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
		design["files"] = [prefix + name for name in design["files"]]; \
		design["inc"] = [prefix + name for name in design["inc"]]; \
		bench = design["bench"]; \
		bench.update({key: [prefix + name for name in bench[key]] for key in ("files", "inc", "data")}); \
		bench["plusargs"] = [run + " +cases=" + prefix + "tests/cases" for run in bench["plusargs"]]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/designs/vls_top.json $(ECO_SRC) $@

$(addprefix $(ECO_SRC)/,$(call design_files,vls_top)): $(ECO_SRC)/.applied ;

eco-source: $(ECO_DESIGN)

# CHECKS OF THE PATCHED COPY
# The model check, the generator's refusals, every bench run in both simulators and the four-state run, on the
# patched RTL
eco-model-check: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) model-check test-model-overlaps

eco-bench: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) bench

eco-bench-verilator: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) THREADS=$(THREADS) bench-verilator

eco-four-state: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) four-state

eco-check: eco-model-check eco-bench eco-bench-verilator eco-four-state

# The copy must fail on a patch that does not apply: the first patch with its first removed line altered
BAD_ECO_DIR := $(ECO_DIR)/bad
test-eco-source: $(ECO_DIR)/inputs.sha256
	rm -rf $(BAD_ECO_DIR) && mkdir -p $(BAD_ECO_DIR)
	test -n "$(ECO_PATCHES)"
	awk '!done && /^-[^-]/ { sub(/^-/, "-altered "); done = 1 } { print }' $(firstword $(ECO_PATCHES)) \
		> $(BAD_ECO_DIR)/altered.patch
	if ( $(call apply_eco,$(BAD_ECO_DIR)/altered.patch,$(BAD_ECO_DIR)/src) ) > $(BAD_ECO_DIR)/altered.log 2>&1; then \
		echo "test-eco-source: an altered patch was applied" >&2; exit 1; fi
	grep 'does not apply' $(BAD_ECO_DIR)/altered.log

# CHANGE SIZE
# The top's synthesis from the patched copy against release 1.0's synthesis, and a trial patch of release 1.0's
# routed top, both by simulation
RELEASE_1_0_TOP := build/release-1.0/build/backend-top
ECO_SIZE_LIBERTY := $(foreach vt,RVT LVT SLVT,--liberty '$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*')

# $(call eco_size,NEW,REPORT)
eco_size = python3 scripts/eco_size.py --synthesis $(RELEASE_1_0_TOP)/1_synth.v --routed $(RELEASE_1_0_TOP)/final.v \
	--new $(1) $(ECO_SIZE_LIBERTY) --block vls_lane=$(ROUTED_LANE_DIR)/final.v \
	--block fakeram7_256x32=sim/fakeram7_256x32.sv --hold scan_en=0 --hold scan_mode=0 --report $(2)

eco-size: release-1.0 $(BACKEND_TOP_DIR)/1_synth.v $(ROUTED_LANE_DIR)/final.v
	$(call eco_size,$(BACKEND_TOP_DIR)/1_synth.v,$(ECO_DIR)/size.txt)

# The report must fail on a new netlist that has lost a register
test-eco-size: release-1.0 $(BACKEND_TOP_DIR)/1_synth.v $(ROUTED_LANE_DIR)/final.v
	mkdir -p $(BAD_ECO_DIR)
	awk '/^ *DFFHQN/ && !done { skip = 1; done = 1 } skip { if (/;$$/) skip = 0; next } { print }' \
		$(BACKEND_TOP_DIR)/1_synth.v > $(BAD_ECO_DIR)/lost_register.v
	if $(call eco_size,$(BAD_ECO_DIR)/lost_register.v,$(BAD_ECO_DIR)/lost_register.txt) > $(BAD_ECO_DIR)/lost_register.log 2>&1; then \
		echo "test-eco-size: a netlist without one of its registers passed" >&2; exit 1; fi
	grep 'missing in the other netlist' $(BAD_ECO_DIR)/lost_register.log
