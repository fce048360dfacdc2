FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = ocb
export DESIGN_NICKNAME = ocb
export PLATFORM = asap7

# synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
# The flow's constraints are those of the func mode with scan_en left free
# (flow/sdc/ocb_flow.sdc). The flow copies SDC_FILE before it reads it, so the
# func mode's file is found by its path in the environment.
export SDC_FILE = $(FLOW_DIR)/sdc/ocb_flow.sdc
export OCB_FUNC_SDC = $(FLOW_DIR)/sdc/ocb_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The kit's adder cells are left out and Yosys skips its generic ABC pass, so the
# logic is mapped once, by the timing-driven pass at the 1000 ps target.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export OCB_UTILIZATION = 0.56
export OCB_ASPECT = 2.0
# core width and height in um, fixed at RTL freeze
export OCB_CORE_SIZE = 211.68 105.84
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/die_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/repair_setup.tcl
export OCB_TEST_MODE_BUFFER = BUFx4f_ASAP7_75t_R
# A net that drives only scan enables is cut into groups of at most this many
# pins (repair_setup.tcl).
export OCB_SE_GROUP = 40
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_post.tcl

# The settings of the clock tree and later stages stand in their own file, so
# that a change there leaves synthesis, floorplan and placement as they are.
include $(FLOW_DIR)/config_route.mk
