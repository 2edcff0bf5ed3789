# CLOCK TREE AND ROUTING
# Included after flow/flow.mk, whose settings, stamp macro and placed
# database these stages build on.
.PHONY: cts groute route

cts: $(FLOW_DIR)/5_cts.odb
groute: $(FLOW_DIR)/6_groute.odb
route: $(FLOW_DIR)/7_route.odb

$(FLOW_DIR)/stamps/cts: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,flow/cts.tcl $(SDC_FUNC) $<,$(DESIGN))

$(FLOW_DIR)/stamps/groute: $(FLOW_DIR)/5_cts.odb FORCE
	$(call stamp,flow/groute.tcl $(SDC_FUNC) $<,$(DESIGN))

$(FLOW_DIR)/stamps/route: $(FLOW_DIR)/6_groute.odb FORCE
	$(call stamp,flow/setup.tcl flow/droute.tcl $<,$(DESIGN))

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/stamps/cts
	$(OPENROAD) flow/cts.tcl -log $(FLOW_DIR)/logs/5_cts.log > /dev/null || { tail -20 $(FLOW_DIR)/logs/5_cts.log; exit 1; }

$(FLOW_DIR)/6_groute.odb: $(FLOW_DIR)/stamps/groute
	$(OPENROAD) flow/groute.tcl -log $(FLOW_DIR)/logs/6_groute.log > /dev/null || { tail -20 $(FLOW_DIR)/logs/6_groute.log; exit 1; }

# The detailed route also writes 7_route.def beside the database.
$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/stamps/route
	$(OPENROAD) flow/droute.tcl -log $(FLOW_DIR)/logs/7_route.log > /dev/null || { tail -20 $(FLOW_DIR)/logs/7_route.log; exit 1; }
