# RELEASE BUILDS
# Each release is built from its own commit, in a detached worktree with a build folder of its own. The comparison
# of the last build is removed first, because a manifest records a worktree with any untracked file as dirty.
# Variables given to this make are not passed on, so that none of them can move a folder of the release's
# Makefile; only THREADS is.
RELEASE_CHECKS_DIR := build/release-checks

# $(call release_build,COMMIT,DIR)
define release_build
commit=$$(git rev-parse --verify $(1)^{commit}); \
if [ ! -e $(2) ]; then \
	git worktree add --detach $(2) $$commit; \
elif [ "$$(git -C $(2) rev-parse --show-toplevel 2>/dev/null)" != "$$(cd $(2) && pwd -P)" ] \
	|| [ "$$(git -C $(2) rev-parse HEAD)" != "$$commit" ]; then \
	echo "$@: $(2) exists but is not a worktree at $(1)" >&2; exit 1; \
fi
rm -f $(2)/compare.txt
if [ -n "$$(git -C $(2) status --porcelain)" ]; then \
	echo "$@: the worktree $(2) has changes of its own:" >&2; \
	git -C $(2) status --short >&2; exit 1; fi
env MAKEFLAGS="$${MAKEFLAGS%%-- *}" $(MAKE) --no-print-directory -C $(2) \
	-f Makefile -f $(CURDIR)/flow/release_handoff.mk THREADS=$(THREADS) release-handoff
endef

# $(call compare_release,RELEASE,RELEASES,TREE,OPTIONS)
compare_release = python3 scripts/compare_release.py $(2) --release $(1) --tree $(3) $(4)

# RELEASE 1.0
# The next release starts from this build's routed top (build/release-1.0/build/backend-top/11_route.odb)
RELEASE_1_0_COMMIT := 7054631
RELEASE_1_0_DIR := build/release-1.0

.PHONY: release-1.0 compare-release-1.0 test-compare-release-1.0

release-1.0:
	$(call release_build,$(RELEASE_1_0_COMMIT),$(RELEASE_1_0_DIR))

# COMPARISON WITH THE 1.0 MANIFEST
# Without a copy of the 1.0 hand-off folder, a file that differs only in its write dates cannot be told from one
# that differs in content
RELEASE_1_0_REFERENCE ?=

compare-release-1.0: release-1.0
	$(call compare_release,1.0,doc/releases.rst,$(RELEASE_1_0_DIR),$(if $(RELEASE_1_0_REFERENCE),--reference $(RELEASE_1_0_REFERENCE))) \
		| tee $(RELEASE_1_0_DIR)/compare.txt

# The comparison must pass three 1.0 constraint files as checked out, and fail with one of them changed in one byte,
# with one missing, on a listing line whose hash has lost a digit, and on a GDS with one coordinate moved, beside
# a GDS and a SPEF that differ in their dates alone
RELEASE_SMALL_FILES := $(addprefix --only constraints/,derates.sdc vls_lane.shift.sdc vls_top.func.sdc)

# $(call compare_must_fail,CASE,RELEASES,TREE,OPTIONS)
compare_must_fail = if $(call compare_release,1.0,$(2),$(3),$(4)) > $(RELEASE_CHECKS_DIR)/$(1).txt 2>&1; then \
		echo "test-compare-release-1.0: the comparison passed $(1)" >&2; exit 1; fi

test-compare-release-1.0:
	rm -rf $(RELEASE_CHECKS_DIR)
	mkdir -p $(RELEASE_CHECKS_DIR)/good
	git archive $(RELEASE_1_0_COMMIT) constraints | tar -x -C $(RELEASE_CHECKS_DIR)/good
	$(call compare_release,1.0,doc/releases.rst,$(RELEASE_CHECKS_DIR)/good,$(RELEASE_SMALL_FILES)) > $(RELEASE_CHECKS_DIR)/good.txt \
		|| { cat $(RELEASE_CHECKS_DIR)/good.txt; exit 1; }
	test $$(grep -c '^MATCH constraints/' $(RELEASE_CHECKS_DIR)/good.txt) -eq 3
	cp -r $(RELEASE_CHECKS_DIR)/good $(RELEASE_CHECKS_DIR)/changed_byte
	printf 7 | dd of=$(RELEASE_CHECKS_DIR)/changed_byte/constraints/vls_lane.shift.sdc bs=1 seek=100 conv=notrunc status=none
	! cmp -s $(RELEASE_CHECKS_DIR)/good/constraints/vls_lane.shift.sdc $(RELEASE_CHECKS_DIR)/changed_byte/constraints/vls_lane.shift.sdc
	$(call compare_must_fail,changed_byte,doc/releases.rst,$(RELEASE_CHECKS_DIR)/changed_byte,$(RELEASE_SMALL_FILES) \
		--reference $(RELEASE_CHECKS_DIR)/good)
	grep '^DIFFER constraints/vls_lane.shift.sdc .*: line [0-9]' $(RELEASE_CHECKS_DIR)/changed_byte.txt
	cp -r $(RELEASE_CHECKS_DIR)/good $(RELEASE_CHECKS_DIR)/missing
	rm $(RELEASE_CHECKS_DIR)/missing/constraints/vls_top.func.sdc
	$(call compare_must_fail,missing,doc/releases.rst,$(RELEASE_CHECKS_DIR)/missing,$(RELEASE_SMALL_FILES))
	grep '^MISSING constraints/vls_top.func.sdc' $(RELEASE_CHECKS_DIR)/missing.txt
	sed '/ constraints\/derates.sdc constraints\/derates.sdc$$/s/\([0-9a-f]\{63\}\)[0-9a-f] /\1 /' doc/releases.rst > $(RELEASE_CHECKS_DIR)/short_hash.rst
	! cmp -s doc/releases.rst $(RELEASE_CHECKS_DIR)/short_hash.rst
	$(call compare_must_fail,short_hash,$(RELEASE_CHECKS_DIR)/short_hash.rst,$(RELEASE_CHECKS_DIR)/good,$(RELEASE_SMALL_FILES))
	grep 'cannot read the manifest' $(RELEASE_CHECKS_DIR)/short_hash.txt
	python3 tests/compare_release_cases.py $(RELEASE_CHECKS_DIR)/dates
	$(call compare_must_fail,dates,$(RELEASE_CHECKS_DIR)/dates/releases.rst,$(RELEASE_CHECKS_DIR)/dates/tree,--reference $(RELEASE_CHECKS_DIR)/dates/reference)
	grep '^MATCH APART FROM DATES cases/dated.gds .*: BGNLIB time stamps, BGNSTR time stamps$$' $(RELEASE_CHECKS_DIR)/dates.txt
	grep '^MATCH APART FROM DATES cases/dated.spef .*: \*DATE line$$' $(RELEASE_CHECKS_DIR)/dates.txt
	grep '^DIFFER cases/moved.gds .*in structure SQUARE: 1.0 XY' $(RELEASE_CHECKS_DIR)/dates.txt

# RELEASE 1.1
# The 1.1 manifest names bec87ac, where its hand-off was written. Its sources and layout flow are those of the
# signed-off ae1e35e, since the commits between them change documents, tool notes, a comparison target and the
# order of the early check. The 1.1 Makefile builds the top from its own patched copy of the sources.
RELEASE_1_1_COMMIT := bec87ac
RELEASE_1_1_DIR := build/release-1.1
RELEASE_1_1_REFERENCE ?=

.PHONY: release-1.1 compare-release-1.1 test-compare-release-1.1

release-1.1:
	$(call release_build,$(RELEASE_1_1_COMMIT),$(RELEASE_1_1_DIR))

compare-release-1.1: release-1.1
	$(call compare_release,1.1,doc/releases.rst,$(RELEASE_1_1_DIR),$(if $(RELEASE_1_1_REFERENCE),--reference $(RELEASE_1_1_REFERENCE))) \
		| tee $(RELEASE_1_1_DIR)/compare.txt

# The comparison must pass three constraint files of the 1.1 commit under the 1.1 listing, fail with one of them
# changed in one byte and name release 1.1 in the difference, and read the 1.1 listing alone: with the 1.0
# listing's hash of one file cut short, release 1.1 still passes and release 1.0 fails
RELEASE_1_1_CHECKS_DIR := build/release-checks-1.1

test-compare-release-1.1:
	rm -rf $(RELEASE_1_1_CHECKS_DIR)
	mkdir -p $(RELEASE_1_1_CHECKS_DIR)/good
	git archive $(RELEASE_1_1_COMMIT) constraints | tar -x -C $(RELEASE_1_1_CHECKS_DIR)/good
	$(call compare_release,1.1,doc/releases.rst,$(RELEASE_1_1_CHECKS_DIR)/good,$(RELEASE_SMALL_FILES)) \
		> $(RELEASE_1_1_CHECKS_DIR)/good.txt || { cat $(RELEASE_1_1_CHECKS_DIR)/good.txt; exit 1; }
	test $$(grep -c '^MATCH constraints/' $(RELEASE_1_1_CHECKS_DIR)/good.txt) -eq 3
	cp -r $(RELEASE_1_1_CHECKS_DIR)/good $(RELEASE_1_1_CHECKS_DIR)/changed_byte
	printf 7 | dd of=$(RELEASE_1_1_CHECKS_DIR)/changed_byte/constraints/vls_top.func.sdc bs=1 seek=100 conv=notrunc status=none
	! cmp -s $(RELEASE_1_1_CHECKS_DIR)/good/constraints/vls_top.func.sdc $(RELEASE_1_1_CHECKS_DIR)/changed_byte/constraints/vls_top.func.sdc
	if $(call compare_release,1.1,doc/releases.rst,$(RELEASE_1_1_CHECKS_DIR)/changed_byte,$(RELEASE_SMALL_FILES) \
		--reference $(RELEASE_1_1_CHECKS_DIR)/good) > $(RELEASE_1_1_CHECKS_DIR)/changed_byte.txt 2>&1; then \
		echo "test-compare-release-1.1: the comparison passed a changed byte" >&2; exit 1; fi
	grep "^DIFFER constraints/vls_top.func.sdc .*: line [0-9]*: 1.1 '" $(RELEASE_1_1_CHECKS_DIR)/changed_byte.txt
	sed '/^Release 1.0$$/,$$ { / constraints\/derates.sdc constraints\/derates.sdc$$/s/\([0-9a-f]\{63\}\)[0-9a-f] /\1 / }' \
		doc/releases.rst > $(RELEASE_1_1_CHECKS_DIR)/short_hash.rst
	! cmp -s doc/releases.rst $(RELEASE_1_1_CHECKS_DIR)/short_hash.rst
	$(call compare_release,1.1,$(RELEASE_1_1_CHECKS_DIR)/short_hash.rst,$(RELEASE_1_1_CHECKS_DIR)/good,$(RELEASE_SMALL_FILES)) \
		> $(RELEASE_1_1_CHECKS_DIR)/short_hash_1.1.txt || { cat $(RELEASE_1_1_CHECKS_DIR)/short_hash_1.1.txt; exit 1; }
	if $(call compare_release,1.0,$(RELEASE_1_1_CHECKS_DIR)/short_hash.rst,$(RELEASE_1_1_CHECKS_DIR)/good,$(RELEASE_SMALL_FILES)) \
		> $(RELEASE_1_1_CHECKS_DIR)/short_hash_1.0.txt 2>&1; then \
		echo "test-compare-release-1.1: release 1.0 passed with a hash cut short" >&2; exit 1; fi
	grep 'cannot read the manifest of release 1.0' $(RELEASE_1_1_CHECKS_DIR)/short_hash_1.0.txt

# RELEASE 2.0
# The 2.0 manifest names b215a3b, where its hand-off was written and its release runs passed. Its routed DEFs are the
# frozen start of the next release at both levels, so make signoff builds it first.
RELEASE_2_0_COMMIT := b215a3b
RELEASE_2_0_DIR := build/release-2.0
RELEASE_2_0_REFERENCE ?=

.PHONY: release-2.0 compare-release-2.0

release-2.0:
	$(call release_build,$(RELEASE_2_0_COMMIT),$(RELEASE_2_0_DIR))

compare-release-2.0: release-2.0
	$(call compare_release,2.0,doc/releases.rst,$(RELEASE_2_0_DIR),$(if $(RELEASE_2_0_REFERENCE),--reference $(RELEASE_2_0_REFERENCE))) \
		| tee $(RELEASE_2_0_DIR)/compare.txt

# LANE PINS OF RELEASE 1.1
# flow/settings/vls_lane_pins.tcl is generated from release 1.1's routed lane and committed, so that the lane of
# every later release keeps those pins without a release build
RELEASE_1_1_LANE_DEF := $(RELEASE_1_1_DIR)/build/backend-lane/final.def
pin_script = python3 scripts/pin_script.py $(1) --source "release 1.1's routed lane ($(RELEASE_1_1_COMMIT), $(RELEASE_1_1_LANE_DEF))"

.PHONY: lane-pin-script test-lane-pin-script

lane-pin-script: release-1.1
	$(call pin_script,$(RELEASE_1_1_LANE_DEF)) > flow/settings/vls_lane_pins.tcl.part
	mv flow/settings/vls_lane_pins.tcl.part flow/settings/vls_lane_pins.tcl

# The generator must refuse a DEF whose pin section is cut off, and one whose pin has a second shape
test-lane-pin-script: release-1.1
	mkdir -p $(RELEASE_CHECKS_DIR)
	sed '/^END PINS/d' $(RELEASE_1_1_LANE_DEF) > $(RELEASE_CHECKS_DIR)/cut_pins.def
	if $(call pin_script,$(RELEASE_CHECKS_DIR)/cut_pins.def) > $(RELEASE_CHECKS_DIR)/cut_pins.log 2>&1; then \
		echo "test-lane-pin-script: a DEF without the end of its pins passed" >&2; exit 1; fi
	grep 'no UNITS or PINS section' $(RELEASE_CHECKS_DIR)/cut_pins.log
	awk '/^ *- clk \+ NET/ { clk = 1 } clk && /\+ LAYER M5/ { print; clk = 0 } { print }' $(RELEASE_1_1_LANE_DEF) \
		> $(RELEASE_CHECKS_DIR)/two_shapes.def
	if $(call pin_script,$(RELEASE_CHECKS_DIR)/two_shapes.def) > $(RELEASE_CHECKS_DIR)/two_shapes.log 2>&1; then \
		echo "test-lane-pin-script: a pin with two shapes passed" >&2; exit 1; fi
	grep 'has more than one shape' $(RELEASE_CHECKS_DIR)/two_shapes.log

# RELEASE 2.1
# The 2.1 manifest names 270586f, where its hand-off was written; its build is that of 8f64910, the commit that run
# 031 signed off on a clean clone, since the commits between them change documents, pictures and run records only.
# Its routed DEFs are the frozen start of release 2.2 at both levels, and its routed top is the start of 2.2's
# metal-only change, so make signoff builds it first.
RELEASE_2_1_COMMIT := 8f64910
RELEASE_2_1_DIR := build/release-2.1
RELEASE_2_1_REFERENCE ?=

.PHONY: release-2.1 compare-release-2.1

release-2.1:
	$(call release_build,$(RELEASE_2_1_COMMIT),$(RELEASE_2_1_DIR))

compare-release-2.1: release-2.1
	$(call compare_release,2.1,doc/releases.rst,$(RELEASE_2_1_DIR),$(if $(RELEASE_2_1_REFERENCE),--reference $(RELEASE_2_1_REFERENCE))) \
		| tee $(RELEASE_2_1_DIR)/compare.txt
