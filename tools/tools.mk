# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# $(call run_synth,TOP,FILES,SDC,OUT_DIR,BLACKBOXES,BLOCK_LIBS)
run_synth = mkdir -p $(4) && env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_FILES="$(2)" \
	SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_BLACKBOX="$(5)" SYNTH_MACRO_LIBS="$(6)" \
	SYNTH_THREADS=$(THREADS) SYNTH_KEEP_MIN=$(SYNTH_KEEP_MIN) \
	$(GATESYN) --run-record $(4)/synth.record.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }

# $(call run_synth_unit,MODULE,PARAMETERS,BLACKBOXES,FILES,PERIOD_PS,OUT_DIR,NAME): one module alone, with the
# settings of run_synth and one period in place of the SDC; the netlist is OUT_DIR/NAME.v
run_synth_unit = env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_PARAMETERS="$(2)" SYNTH_BLACKBOX="$(3)" \
	SYNTH_FILES="$(4)" SYNTH_PERIOD=$(5) SYNTH_OUT=$(6) SYNTH_NAME=$(7) SYNTH_THREADS=$(THREADS) \
	SYNTH_KEEP_MIN=$(SYNTH_KEEP_MIN) $(GATESYN) tools/synth_unit.tcl < /dev/null > $(6)/$(7).log 2>&1 || { tail -20 $(6)/$(7).log; exit 1; }

# $(call layout_command,SCRIPT,DESIGN,FLOW_DIR,BLOCK_VIEWS[,CORNER])
layout_command = env DESIGN=$(2) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(3) BLOCK_VIEWS="$(4)" \
	$(if $(5),CORNER=$(5)) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) $(1)

# Settings of the layout tool for the top's timing views
VIEW_SETTINGS := tools/view_settings.tcl

# $(call run_layout,SCRIPT,DESIGN,FLOW_DIR,LOG,BLOCK_VIEWS[,CORNER])
run_layout = $(call layout_command,$(1),$(2),$(3),$(5),$(6)) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# $(call run_equiv,TOP,FLOW_DIR,NETLIST,SDC,FILES)
run_equiv = env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_KEEP_MIN=$(SYNTH_KEEP_MIN) \
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# $(call run_synth_stages,TOP,FILES,SDC,OUT_DIR,BLACKBOXES,BLOCK_LIBS): run_synth again with its inner stages
# written to OUT_DIR/stages as hints for eqcheck; the caller holds OUT_DIR/synth.v to the netlist it checks
run_synth_stages = mkdir -p $(4) && env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_FILES="$(2)" \
	SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_BLACKBOX="$(5)" SYNTH_MACRO_LIBS="$(6)" \
	SYNTH_THREADS=$(THREADS) SYNTH_KEEP_MIN=$(SYNTH_KEEP_MIN) SYNTH_STAGES=$$(realpath -m $(4))/stages \
	$(GATESYN) tools/equiv_stages.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# $(call run_equiv_change,TOP,NETLIST,FOLDER,REFERENCE_FILES): a netlist against the RTL from before a change, with
# the EQUIV_ variables of the environment (tools/README.rst)
run_equiv_change = env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
	tools/equiv_change.sh $(1) $(2) $(3) $(4)

# $(call run_synth_paths,TOP,NETLIST,SDC,BLOCK_LIBS,PORTS,PINS,REPORT): the worst paths of a synthesized netlist
# from each port and through each pin, timed as after synthesis
run_synth_paths = env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_NETLIST=$(2) SYNTH_SDC=$(3) \
	SYNTH_MACRO_LIBS="$(4)" SYNTH_FROM="$(5)" SYNTH_THROUGH="$(6)" SYNTH_OUT=$(dir $(7)) SYNTH_REPORT=$(7) \
	SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth_paths.tcl < /dev/null > $(7:.txt=.log) 2>&1 \
	|| { tail -20 $(7:.txt=.log); exit 1; }

# $(call run_bench,FILE_LIST,PLUSARGS,LOG): one bench run in the four-state simulator; the simulator's exit code
# does not tell a failing bench, so the last BENCH line decides
run_bench = $(POPPY) sim -f $(1) --top vls_tb $(2) +period_ns=1.176 > $(3) 2>&1 || { tail -5 $(3); exit 1; }; \
	grep '^BENCH' $(3) | tail -1 | grep -q '^BENCH PASS' || { grep -E '^BENCH|FAIL' $(3) | tail -5; exit 1; }

# $(call run_sim,FILE_LIST,TOP): the command of one run in the four-state simulator, to which the caller adds
# plusargs and judges the log
run_sim = $(POPPY) sim -f $(1) --top $(2)

# Scan shift check: the four-state simulator on a netlist with the kit's cell models, without timing checks
SCAN_SIMULATOR = $(POPPY) sim -nospecify
export SCAN_SIMULATOR

# PROPERTY CHECKER
SBY ?= sby

# $(call run_spill_check,TASK,DIR): one task of tools/prove_spill.sby in DIR; the caller judges DIR.log
run_spill_check = rm -rf $(2) && mkdir -p $(dir $(2)) && { $(SBY) -f -d $(2) tools/prove_spill.sby $(1) > $(2).log 2>&1 || true; }; \
	grep -E 'summary: +(engine_|failed|counterexample)|DONE' $(2).log | sed 's/^SBY *[0-9:]* *\[[^]]*\] *//'

# $(call prove_spill,TASK,DIR): passes only on a proof of every property, the induction step included
prove_spill = $(call run_spill_check,$(1),$(2)); \
	grep -q 'DONE (PASS, rc=0)' $(2).log && grep -q 'returned pass for induction' $(2).log \
	|| { echo "$@: not proved ($(2).log)" >&2; exit 1; }

# $(call refute_spill,TASK,DIR): passes only on a trace that fails a spill property
refute_spill = $(call run_spill_check,$(1),$(2)); \
	grep -q 'DONE (FAIL, rc=2)' $(2).log && grep -E -q 'failed assertion .*a_spill_(overwrite|order)' $(2).log \
	|| { echo "$@: no trace failed a spill property ($(2).log)" >&2; exit 1; }
