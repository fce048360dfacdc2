FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_GOAL := $(.DEFAULT_GOAL)
FLOW_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ocb/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOW_RTL ?= $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin and is barred, so every flop maps to DFFHQNx1.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_SETTINGS = NUM_CORES=8 'DONT_USE_CELLS=$(FLOW_DONT_USE)' 'VERILOG_FILES=$(FLOW_RTL)' $(FLOW_ARGS)
# From the clock tree on, the hold buffers HB1xp67 to HB4xp67 are allowed: they
# give several times the delay of a BUFx2 for its area. The other weak cells
# stay barred.
FLOW_DONT_USE_LATE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*
# Repair from the clock tree on keeps margins: global-route parasitics read
# slews and setup slack better than the extracted ones of sign-off, which found
# data slews up to 358 ps against 320 and an output 26 ps short (run r08). With
# 20 ps of setup margin sign-off still found 10.5 ps missing inside the core
# and 17.7 ps at an output (run r12), so the margin is 45 ps. In run r25 the
# routed design's extraction gave 22 data slews over the limit, up to
# 341.1 ps at _47297_/B2 on a gather select net (BUFx10, 62 loads), where
# global-route parasitics read 245.1 ps, 1.39 times less; with a slew margin
# of 30% the repair at global route aims at 224 ps, 311 ps at that ratio.
# In run r27 the repair left one such net at 299.8 ps on global-route
# parasitics, since it buffers on its own Steiner estimate of the wire: nets
# still above the target after the repair are split by grt_post.tcl.
FLOW_MARGINS_LATE = SLEW_MARGIN=30 CAP_MARGIN=10 SETUP_SLACK_MARGIN=45
FLOW_SETTINGS_LATE = NUM_CORES=8 'DONT_USE_CELLS=$(FLOW_DONT_USE_LATE)' 'VERILOG_FILES=$(FLOW_RTL)' \
  $(FLOW_MARGINS_LATE) $(FLOW_ARGS)
# ORFS runs the steps of a stage as targets of one make, so it must not run in parallel.
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=$(FLOW_WORK)
FLOW_ORFS = $(FLOW_MAKE) $(FLOW_SETTINGS)
FLOW_ORFS_LATE = $(FLOW_MAKE) $(FLOW_SETTINGS_LATE)
FLOW_OPENROAD = openroad -no_init -threads 8 -exit

# Each stage is redone when the hash of its inputs, and of the stages before it,
# changes. The hash files keep their date while their content stays the same.
# The settings are hashed without the checkout's own path, so that a build
# folder serves a checkout at another path.
FLOW_SYNTH_INPUTS = $(FLOW_ROOT)/design.json $(FLOW_RTL) $(FLOW_DIR)/config.mk \
  $(FLOW_DIR)/sdc/ocb_func.sdc $(FLOW_DIR)/sdc/ocb_flow.sdc $(FLOW_DIR)/scripts/scan_swap.tcl
FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.sha $(FLOW_DIR)/scripts/die_size.tcl \
  $(FLOW_DIR)/scripts/floorplan.tcl $(FLOW_DIR)/scripts/pdn.tcl $(FLOW_DIR)/scripts/pdn_post.tcl
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sha $(FLOW_DIR)/scripts/scan_stitch.tcl \
  $(FLOW_DIR)/scripts/repair_setup.tcl $(FLOW_DIR)/scripts/place_post.tcl
FLOW_CTS_INPUTS = $(FLOW_STAMPS)/place.sha $(FLOW_DIR)/config_route.mk $(FLOW_DIR)/sdc/ocb_flow.sdc \
  $(FLOW_DIR)/scripts/cts_pre.tcl $(FLOW_DIR)/scripts/gate_clones.tcl \
  $(FLOW_DIR)/scripts/cts_post.tcl
FLOW_ROUTE_INPUTS = $(FLOW_STAMPS)/cts.sha $(FLOW_DIR)/scripts/grt_post.tcl
FLOW_FINISH_INPUTS = $(FLOW_STAMPS)/eco.sha $(FLOW_DIR)/scripts/final_pre.tcl

define flow_hash
	@mkdir -p $(@D)
	@{ echo "$(subst $(FLOW_ROOT)/,,$(FLOW_SETTINGS)$(if $(2), $(2)))"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place cts grt route eco fill finish flow_force
flow_force:

$(FLOW_STAMPS)/synth.sha: flow_force
	$(call flow_hash,$(FLOW_SYNTH_INPUTS))

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha flow_force
	$(call flow_hash,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha flow_force
	$(call flow_hash,$(FLOW_PLACE_INPUTS))

$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha flow_force
	$(call flow_hash,$(FLOW_CTS_INPUTS),$(FLOW_SETTINGS_LATE))

$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/cts.sha flow_force
	$(call flow_hash,$(FLOW_ROUTE_INPUTS),FLOW_ROUTE_CORES=$(FLOW_ROUTE_CORES))

$(FLOW_STAMPS)/finish.sha: $(FLOW_STAMPS)/eco.sha flow_force
	$(call flow_hash,$(FLOW_FINISH_INPUTS))

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_2_route.odb
fill: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.gds

# The scan swap runs in a session of its own, without constraints, so that no
# exception loses a pin of a replaced flop. The names stay, so the SDC still holds.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	RESULTS_DIR=$(FLOW_RESULTS) $(FLOW_OPENROAD) -log $(FLOW_WORK)/logs/asap7/ocb/$(FLOW_VARIANT)/1_3_scan_swap.log \
	  $(FLOW_DIR)/scripts/scan_swap.tcl || { rm -f $@; exit 1; }

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha | $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha | $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha | $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS_LATE) do-cts

# Global route is a database of its own, so that a change to detailed routing
# starts from it.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route.sha | $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_ORFS_LATE) do-5_1_grt

# Threads of the detailed router and the ECO. Run r22 at eight gave the
# same violations after each of the first two passes as r21 at fourteen,
# and took 92.6 minutes for the second pass against 50.9. The count stays
# fixed all the same, since the router is not proven to give one result
# at every count.
FLOW_ROUTE_CORES = 14
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS_LATE) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_2_route

# The ECO on the routed database and the fill after it (flow/eco.mk).
include $(FLOW_DIR)/eco.mk

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/finish.sha | $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS_LATE) do-finish do-gds

# One step of the flow by its ORFS name, for trials in a work folder of their
# own: make flow-step-do-cts FLOW_WORK=build/trial
flow-step-%:
	$(FLOW_ORFS_LATE) $*

# checks and reports on the placed design
.PHONY: place-check place-report
place-check: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_7_ci_checks
	$(FLOW_ROOT)/scripts/check_floorplan.sh
	CHECK_DB=$< openroad -no_init -exit $(FLOW_ROOT)/scripts/check_sync.tcl

place-report: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_6_report

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(FLOW_GOAL)
