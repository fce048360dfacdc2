# ECO on the routed database, between detailed routing and fill, and the fill
# after it. Included by flow/flow.mk.

# Margins of the ECO's repairs, in ps for setup and hold and in percent for
# slew and capacitance. The repairs read extracted parasitics on every net they
# leave alone, so these are smaller than the margins of the earlier stages.
# Setup is repaired by threshold-voltage swaps alone, which keep every wire.
# Hold is repaired only where it is missed: a hold buffer needs the
# incremental detailed route, whose first pass raised 1,521 (run r23) and
# 1,544 (run r25) M1 and M2 spacing violations far from the changed nets,
# while the stages before keep 15 ps of hold margin and left +2.6 ps at FF on
# the routed design of run r26.
export OCB_ECO_SETUP_MARGIN ?= 10
export OCB_ECO_HOLD_MARGIN ?= 0
export OCB_ECO_SLEW_MARGIN ?= 5
export OCB_ECO_CAP_MARGIN ?= 5
FLOW_ECO_MARGINS = OCB_ECO_SETUP_MARGIN=$(OCB_ECO_SETUP_MARGIN) OCB_ECO_HOLD_MARGIN=$(OCB_ECO_HOLD_MARGIN) \
  OCB_ECO_SLEW_MARGIN=$(OCB_ECO_SLEW_MARGIN) OCB_ECO_CAP_MARGIN=$(OCB_ECO_CAP_MARGIN)
FLOW_ECO_INPUTS = $(FLOW_STAMPS)/route.sha $(FLOW_DIR)/eco.mk $(FLOW_DIR)/scripts/eco_extract.tcl \
  $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/eco_swaps.tcl $(FLOW_DIR)/scripts/eco_fill.tcl

$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/route.sha flow_force
	$(call flow_hash,$(FLOW_ECO_INPUTS),$(FLOW_SETTINGS_LATE) $(FLOW_ECO_MARGINS))

eco: $(FLOW_RESULTS)/5_2_eco.odb

$(FLOW_RESULTS)/5_2_eco.odb: $(FLOW_STAMPS)/eco.sha $(FLOW_RESULTS)/5_2_route.odb
	rm -f $@
	$(FLOW_ORFS_LATE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	$(FLOW_ORFS_LATE) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_2_eco || { rm -f $@; exit 1; }
	test -f $@

# The fill step reads the ECO's database. The flow then copies its result and
# the global route's SDC, as it does without an ECO.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_eco.odb
	$(FLOW_ORFS_LATE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	$(FLOW_ORFS_LATE) do-5_route do-5_route.sdc
