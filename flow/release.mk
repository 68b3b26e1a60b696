# RELEASE 1.0
# Both levels of release 1.0 from its own commit, in a detached worktree with a build folder of its own. The next
# release starts from this build's routed top (build/release-1.0/build/backend-top/11_route.odb).
RELEASE_1_0_COMMIT := 7054631
RELEASE_1_0_DIR := build/release-1.0
RELEASE_CHECKS_DIR := build/release-checks

.PHONY: release-1.0 compare-release-1.0 test-compare-release-1.0

# The comparison of the last build is removed first, because the 1.0 manifest records a worktree with any
# untracked file as dirty. Variables given to this make are not passed on, so that none of them can move a
# folder of the 1.0 Makefile; only THREADS is.
release-1.0:
	commit=$$(git rev-parse --verify $(RELEASE_1_0_COMMIT)^{commit}); \
	if [ ! -e $(RELEASE_1_0_DIR) ]; then \
		git worktree add --detach $(RELEASE_1_0_DIR) $$commit; \
	elif [ "$$(git -C $(RELEASE_1_0_DIR) rev-parse --show-toplevel 2>/dev/null)" != "$$(cd $(RELEASE_1_0_DIR) && pwd -P)" ] \
		|| [ "$$(git -C $(RELEASE_1_0_DIR) rev-parse HEAD)" != "$$commit" ]; then \
		echo "release-1.0: $(RELEASE_1_0_DIR) exists but is not a worktree at $(RELEASE_1_0_COMMIT)" >&2; exit 1; \
	fi
	rm -f $(RELEASE_1_0_DIR)/compare.txt
	if [ -n "$$(git -C $(RELEASE_1_0_DIR) status --porcelain)" ]; then \
		echo "release-1.0: the worktree $(RELEASE_1_0_DIR) has changes of its own:" >&2; \
		git -C $(RELEASE_1_0_DIR) status --short >&2; exit 1; fi
	env MAKEFLAGS="$${MAKEFLAGS%%-- *}" $(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR) \
		-f Makefile -f $(CURDIR)/flow/release_handoff.mk THREADS=$(THREADS) release-handoff

# COMPARISON WITH THE 1.0 MANIFEST
# Without a copy of the 1.0 hand-off folder, a file that differs only in its write dates cannot be told from one
# that differs in content
RELEASE_1_0_REFERENCE ?=

# $(call compare_release,RELEASES,TREE,OPTIONS)
compare_release = python3 scripts/compare_release.py $(1) --release 1.0 --tree $(2) $(3)

compare-release-1.0: release-1.0
	$(call compare_release,doc/releases.rst,$(RELEASE_1_0_DIR),$(if $(RELEASE_1_0_REFERENCE),--reference $(RELEASE_1_0_REFERENCE))) \
		| tee $(RELEASE_1_0_DIR)/compare.txt

# The comparison must pass three 1.0 constraint files as checked out, and fail with one of them changed in one byte,
# with one missing, on a listing line whose hash has lost a digit, and on a GDS with one coordinate moved, beside
# a GDS and a SPEF that differ in their dates alone
RELEASE_SMALL_FILES := $(addprefix --only constraints/,derates.sdc vls_lane.shift.sdc vls_top.func.sdc)

# $(call compare_must_fail,CASE,RELEASES,TREE,OPTIONS)
compare_must_fail = if $(call compare_release,$(2),$(3),$(4)) > $(RELEASE_CHECKS_DIR)/$(1).txt 2>&1; then \
		echo "test-compare-release-1.0: the comparison passed $(1)" >&2; exit 1; fi

test-compare-release-1.0:
	rm -rf $(RELEASE_CHECKS_DIR)
	mkdir -p $(RELEASE_CHECKS_DIR)/good
	git archive $(RELEASE_1_0_COMMIT) constraints | tar -x -C $(RELEASE_CHECKS_DIR)/good
	$(call compare_release,doc/releases.rst,$(RELEASE_CHECKS_DIR)/good,$(RELEASE_SMALL_FILES)) > $(RELEASE_CHECKS_DIR)/good.txt \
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
