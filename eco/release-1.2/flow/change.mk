# A functional change after release, made as an ECO on the released final
# database (flow/release.mk) with every other cell and wire kept. Included by
# flow/flow.mk, after flow/release.mk.
#
#   patch   the changed registers' new fan-in cones, from the released and the
#           new synthesized netlist (scripts/eco_patch.py)
#   change  the patch applied to the released database, the new cells placed
#           on fill sites beside their pins, the changed nets routed
#           (eco_change.tcl)
#   repair  timing of the changed design on extracted parasitics, repaired
#           only where the change needs it (eco_repair.tcl)
#   finish  the flow's own final report and GDS
#
# Names of the cells and nets that the change adds begin with CHANGE_PREFIX,
# which names the release that the change makes.
CHANGE_VARIANT = eco
CHANGE_PREFIX = eco12_
CHANGE_RESULTS = $(FLOW_WORK)/results/asap7/ocb/$(CHANGE_VARIANT)
CHANGE_LOGS = $(FLOW_WORK)/logs/asap7/ocb/$(CHANGE_VARIANT)
CHANGE_REPORTS = $(FLOW_WORK)/reports/asap7/ocb/$(CHANGE_VARIANT)
CHANGE_STAMPS = $(FLOW_WORK)/stamps/$(CHANGE_VARIANT)
CHANGE_PATCH = $(CHANGE_RESULTS)/5_0_patch.json
CHANGE_SYNTH = $(FLOW_RESULTS)/1_2_yosys.v
CHANGE_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib* \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
CHANGE_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  FLOW_VARIANT=$(CHANGE_VARIANT) WORK_HOME=$(FLOW_WORK) $(FLOW_SETTINGS_LATE)
CHANGE_ENV = OCB_ECO_START=$(RELEASE_BASE_ODB) OCB_ECO_PATCH=$(CHANGE_PATCH) OCB_ECO_PREFIX=$(CHANGE_PREFIX)

.PHONY: change-patch change release-base-check

# the released database and netlist, whose content the stamps below hash
release-base-check: release-1.1

$(CHANGE_STAMPS)/patch.sha: release-base-check $(FLOW_RESULTS)/1_synth.odb flow_force
	$(call flow_hash,$(RELEASE_BASE_SYNTH) $(CHANGE_SYNTH) $(FLOW_ROOT)/scripts/eco_patch.py \
	  $(FLOW_ROOT)/scripts/eco_netlist.py,$(CHANGE_PREFIX))

# The steps after the patch hash the patch itself, so that a change to the
# patch script that leaves the patch as it was redoes nothing after it.
$(CHANGE_STAMPS)/change.sha: $(CHANGE_PATCH) flow_force
	$(call flow_hash,$(CHANGE_PATCH) $(RELEASE_BASE_ODB) $(FLOW_DIR)/change.mk \
	  $(FLOW_DIR)/scripts/eco_change.tcl $(FLOW_DIR)/scripts/eco_lib.tcl,$(FLOW_SETTINGS_LATE) $(CHANGE_ENV))

$(CHANGE_STAMPS)/route.sha: $(CHANGE_STAMPS)/change.sha flow_force
	$(call flow_hash,$(CHANGE_STAMPS)/change.sha $(FLOW_DIR)/scripts/eco_route.py,FLOW_ROUTE_CORES=$(FLOW_ROUTE_CORES))

$(CHANGE_STAMPS)/repair.sha: $(CHANGE_STAMPS)/route.sha flow_force
	$(call flow_hash,$(CHANGE_STAMPS)/route.sha $(FLOW_DIR)/scripts/eco_repair.tcl)

$(CHANGE_STAMPS)/finish.sha: $(CHANGE_STAMPS)/repair.sha flow_force
	$(call flow_hash,$(CHANGE_STAMPS)/repair.sha $(FLOW_DIR)/scripts/final_pre.tcl)

change-patch: $(CHANGE_PATCH)
change: $(CHANGE_RESULTS)/6_final.gds

$(CHANGE_PATCH): $(CHANGE_STAMPS)/patch.sha
	@mkdir -p $(@D) $(CHANGE_LOGS)
	rm -f $@
	python3 $(FLOW_ROOT)/scripts/eco_patch.py --old $(RELEASE_BASE_SYNTH) --new $(CHANGE_SYNTH) \
	  --liberty $(CHANGE_LIBERTY) --jobs 8 --work $(CHANGE_RESULTS)/5_0_patch \
	  --out $@.new 2>&1 | tee $(CHANGE_LOGS)/5_0_patch.log
	mv $@.new $@

$(CHANGE_RESULTS)/5_2_eco_placed.odb: $(CHANGE_STAMPS)/change.sha $(CHANGE_PATCH)
	rm -f $@
	$(CHANGE_ENV) $(CHANGE_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_change.tcl RUN_LOG_NAME_STEM=5_2_eco_place
	test -s $@

$(CHANGE_RESULTS)/5_2_eco.odb: $(CHANGE_STAMPS)/route.sha $(CHANGE_RESULTS)/5_2_eco_placed.odb
	rm -f $@
	$(CHANGE_ENV) $(CHANGE_MAKE) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.py \
	  RUN_LOG_NAME_STEM=5_2_eco_route
	test -s $@

# The repair reads the sign-off's own extraction of the changed database.
CHANGE_RC = $(FLOW_ROOT)/build/signoff/change-rc-$(CHANGE_VARIANT)

$(CHANGE_RESULTS)/5_route.odb: $(CHANGE_STAMPS)/repair.sha $(CHANGE_RESULTS)/5_2_eco.odb
	rm -f $@
	$(SIGNOFF) --only parasitics -D variant=$(CHANGE_VARIANT) -D database=5_2_eco --out $(CHANGE_RC)
	test -s $(CHANGE_RC)/parasitics/SS.spef && test -s $(CHANGE_RC)/parasitics/FF.spef
	cp $(RELEASE_BASE_RESULTS)/6_final.sdc $(CHANGE_RESULTS)/5_route.sdc
	OCB_ECO_SPEF_SLOW=$(CHANGE_RC)/parasitics/SS.spef OCB_ECO_SPEF_FAST=$(CHANGE_RC)/parasitics/FF.spef \
	  $(CHANGE_ENV) $(CHANGE_MAKE) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_repair.tcl \
	  RUN_LOG_NAME_STEM=5_3_eco_repair
	test -s $@

$(CHANGE_RESULTS)/6_final.gds: $(CHANGE_STAMPS)/finish.sha $(CHANGE_RESULTS)/5_route.odb
	$(CHANGE_MAKE) do-finish do-gds

# The ECO with no change: the released netlist against itself. It must find
# no changed register and leave every cell and wire of the released database
# as it was. A database equal to the released one byte for byte is that; the
# sign-off's frozen check refuses to compare a layout with itself, and
# judges any other result with a configuration of its own (no exceptions).
.PHONY: change-noop
change-noop: release-base-check
	$(MAKE) CHANGE_VARIANT=eco_noop CHANGE_SYNTH=$(RELEASE_BASE_SYNTH) \
	  $(FLOW_WORK)/results/asap7/ocb/eco_noop/5_2_eco.odb
	if cmp $(RELEASE_BASE_ODB) $(FLOW_WORK)/results/asap7/ocb/eco_noop/5_2_eco.odb; then \
	  echo "change-noop: the database is release 1.1's, byte for byte"; \
	else \
	  signoff run signoff/ocb_eco_noop.toml --only frozen --out $(FLOW_ROOT)/build/signoff/change-noop; \
	fi
