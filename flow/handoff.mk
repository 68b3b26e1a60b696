# HAND-OFF
# The views of both finished levels for chip integration
TOP_VIEWS := $(BACKEND_TOP_DIR)/abstract
TOP_VIEW_COMMON := $(FLOW_COMMON) flow/settings/vls_top.tcl

.PHONY: top-abstract

# TOP ABSTRACT
# Timing views come from an SDC without driving cells, one corner a session, on the parasitics that the
# finished top wrote for that corner
$(BACKEND_TOP_DIR)/views.sdc: $(call hashed,constraints/vls_top.func.sdc)
	grep -v '^[[:space:]]*set_driving_cell' constraints/vls_top.func.sdc > $@

TOP_ABSTRACT_INPUTS := $(call hashed,$(BACKEND_TOP_DIR)/11_route.odb $(BACKEND_TOP_DIR)/views.sdc flow/top_abstract.tcl \
	$(TOP_VIEW_COMMON)) $(TOP_VIEW_HASHES)
$(TOP_VIEWS)/vls_top.lef $(TOP_VIEWS)/vls_top_SS.lib &: $(TOP_ABSTRACT_INPUTS) $(call hashed,$(BACKEND_TOP_DIR)/final_SS.spef)
	$(call run_layout,flow/top_abstract.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/abstract_SS.log,$(ROUTED_LANE_VIEWS),SS)
$(TOP_VIEWS)/vls_top_TT.lib: $(TOP_ABSTRACT_INPUTS) $(call hashed,$(BACKEND_TOP_DIR)/final_TT.spef)
	$(call run_layout,flow/top_abstract.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/abstract_TT.log,$(ROUTED_LANE_VIEWS),TT)
$(TOP_VIEWS)/vls_top_FF.lib: $(TOP_ABSTRACT_INPUTS) $(call hashed,$(BACKEND_TOP_DIR)/final_FF.spef)
	$(call run_layout,flow/top_abstract.tcl,vls_top,$(BACKEND_TOP_DIR),$(BACKEND_TOP_DIR)/abstract_FF.log,$(ROUTED_LANE_VIEWS),FF)

top-abstract: $(TOP_VIEWS)/vls_top.lef $(foreach corner,$(CORNERS),$(TOP_VIEWS)/vls_top_$(corner).lib)
