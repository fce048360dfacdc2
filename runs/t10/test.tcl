# Trial t10: loads a global-routed database of the flow, routes it globally
# again (which replaces the routes kept in it) and runs the balancing of
# runs/t10/grt_post.tcl, named by OCB_TEST_HOOK. Run from a checkout as
#   OCB_TEST_HOOK=$PWD/runs/t10/grt_post.tcl make flow-step-run \
#     RUN_SCRIPT=$PWD/runs/t10/test.tcl RUN_LOG_NAME_STEM=t10
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
global_route -congestion_iterations 30 -allow_congestion
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(OCB_TEST_HOOK)
