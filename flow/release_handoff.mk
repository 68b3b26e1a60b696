# Read after the Makefile of a release, in its worktree. The hand-off folder is written again only when a file that
# it takes has changed, so that a build that is up to date does nothing. Neither hand-off rule waits for a sign-off
# report: the manifest then says that there is none.
.PHONY: release-handoff

# The lane's SPEF files have no rule of their own and come out of the view session of their corner, so the files
# are made one at a time, in the order of the hand-off list
.NOTPARALLEL:

release-handoff: $(HANDOFF_DIR)/MANIFEST $(ROUTED_LANE_DIR)/10_route.odb $(BACKEND_TOP_DIR)/$(or $(TOP_ROUTED_STAGE),11_route).odb

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_SOURCES) $(ROUTED_LANE_DIR)/scan_chains_final.txt $(or $(TOP_CHAINS_FINAL),$(BACKEND_TOP_DIR)/scan_chains_final.txt) \
		$(ROUTED_LANE_DIR)/scan_shift_final.log $(BACKEND_TOP_DIR)/scan_shift_final.log $(INTEGRATION_CHECK_DIR)/equal
	$(MAKE) --no-print-directory handoff
