# Clock tree, routing and finishing settings, included by config.mk.

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export OCB_SDC = $(FLOW_DIR)/sdc/ocb_flow.sdc
# With 10 ps, sign-off found two scan inputs 0.6 ps short of hold at FF (run
# r12).
export HOLD_SLACK_MARGIN = 15
# One buffer type on M5. SLVT buffers keep the core tree under 350 ps at SS,
# where LVT ones gave 367 ps.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Clock gates are swapped to this cell before the tree (cts_pre.tcl).
export OCB_CLOCK_GATE_CELL = ICGx3_ASAP7_75t_SL
# A gate with more flip-flops is cloned by location (gate_clones.tcl).
export OCB_GATE_GROUP = 64
export OCB_GATE_CLONE_SCRIPT = $(FLOW_DIR)/scripts/gate_clones.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_SL
# The flip-flops of a leaf buffer are split into groups that span at most
# OCB_LEAF_SPREAD um (width plus height), each with a buffer of its own, and
# a leaf buffer further than OCB_LEAF_MOVE um from the centre of its group is
# moved there (cts_post.tcl).
export OCB_LEAF_SPREAD = 20
export OCB_LEAF_MOVE = 5
# Each register file gets a clock buffer of its own (cts_post.tcl). The write
# clock's is fed one level above the leaves, which clocks the write port about
# 10 ps early at FF and saves most of the hold buffers on the write inputs. The
# read clock's is fed beside a leaf, since one level up spread the read clocks
# by 70 ps.
export OCB_MACRO_CLOCK_LEVELS = wclk 1 rclk 0
# The branches of clk_core are balanced on global-route parasitics
# (cts_post.tcl): delay buffers above the latest leaf nets are taken out,
# then early leaf nets get one more buffer on placement parasitics. Times in ps at SS with the 5% late
# derate, and the step is what one BUFx12 adds there.
export OCB_EARLY_LEAF_CLOCK = clk_core
export OCB_LATE_LEAF_WINDOW = 10
export OCB_LATE_LEAF_ROUNDS = 4
export OCB_EARLY_LEAF_WINDOW = 40
export OCB_EARLY_LEAF_STEP = 25
export OCB_EARLY_LEAF_ROUNDS = 3
# The flow's metric reports are left out; the project's own reports follow.
export SKIP_REPORT_METRICS = 1

# global route
# After the global route's repairs, a data net whose load slew on global-route
# parasitics is still above the repair's target (the limit less SLEW_MARGIN)
# gets its loads split by location, each group behind a buffer of its own
# (grt_post.tcl). The 320 ps are the kit libraries' max_transition, the
# specification's data slew limit.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_post.tcl
export OCB_SPLIT_SLEW_LIMIT = 320
export OCB_SPLIT_BUFFER = BUFx4f_ASAP7_75t_SL
export OCB_SPLIT_LOADS = 12
export OCB_SPLIT_SPREAD = 30
export OCB_SPLIT_ROUNDS = 2

# routing
# The router writes its violations after every iteration, so that the first
# iterations show where routing is hard.
# These arguments replace the flow's own list, of which only
# DETAILED_ROUTE_END_ITERATION is then left out; its value in the flow is 64,
# the router's own default.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1
# Global route starts from the clock tree's constraints as written, whose port
# budgets count from reference pins of the built tree and follow its arrivals.
# Reading the SDC again there replaced input delays that had a reference pin,
# and OpenSTA then stopped with ORD-2018 in the router (make signoff from a
# clean checkout of 2b94742).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_pre.tcl
