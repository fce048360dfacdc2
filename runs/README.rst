Runs
====

One row per run that decided something, failed ones included. Timing is
setup at SS in the ``func`` mode after detailed placement, with scan flops,
clock gates, 5% OCV, 10% on the register files and 30 ps of uncertainty, and
ideal clocks. Hold is not judged before the clock tree. Overflow is that of
the global route run for the congestion report after placement. DRC is not
run before routing. Area is the standard-cell area after placement. From
r07 on, the columns give the stage named, and the run record says which
tool read each figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - r01
     - cd43088
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,722 (macros included)
     - `r01 <r01_first_synthesis.rst>`_
   * - r02a
     - before 1be1647
     - placement
     - -254.0
     - -2,863
     - not judged
     - 0
     - not run
     - not kept
     - `r02 <r02_first_placement.rst>`_
   * - r02b
     - before 1be1647
     - placement
     - -76.3
     - -3,070
     - not judged
     - 0
     - not run
     - not kept
     - `r02 <r02_first_placement.rst>`_
   * - r02c
     - 1be1647
     - placement
     - +13.9
     - 0
     - not judged
     - 0
     - not run
     - not kept
     - `r02 <r02_first_placement.rst>`_
   * - r03
     - cd43088
     - placement
     - +10.1
     - 0
     - not judged
     - 0
     - not run
     - 6,150
     - `r03 <r03_placement_three_buffers.rst>`_
   * - r04
     - c10c98a
     - clock tree (trial)
     - -290.1
     - -594,179
     - 16,814 endpoints before repair
     - not run
     - not run
     - not kept
     - `r04 <r04_trial_clock_tree.rst>`_
   * - r05
     - c10c98a
     - clock tree, stopped in hold repair
     - -35.1
     - -43,329
     - 16,240 endpoints, worst -231 ps
     - not run
     - not run
     - not kept
     - `r05 <r05_clock_tree_hooks.rst>`_
   * - r06
     - d98de60 with trial hooks
     - clock tree, stopped in hold repair
     - -31 (flow, after the tree)
     - \-
     - 9,055 endpoints; ran out of buffers at 8,819
     - not run
     - not run
     - not kept
     - `r06 <r06_register_files_on_trunk_nets.rst>`_
   * - r07
     - f3ddde3, chains of d98de60
     - global route
     - +0.9 (flow estimate, after the tree)
     - \-
     - 4,594 + 5,367 hold buffers
     - 0
     - not run
     - not kept
     - `r07 <r07_location_ordered_chains.rst>`_
   * - r08
     - 1c4e5fc (sign-off 3b1977d)
     - GDS and full sign-off
     - -211.0 (sign-off, SS, scan_en)
     - -208,700
     - -131 ps SS, -93 ps FF (scan_en)
     - 0
     - grid vias; 1 short
     - 6,933.8 (sign-off)
     - `r08 <r08_first_full_pass.rst>`_
   * - r09
     - 1c4e5fc with an uncommitted SDC
     - global route, stopped
     - -29.6 (flow, after the tree)
     - \-
     - -198 ps on SE pins, not converging
     - not reached
     - not run
     - not kept
     - `r09 <r09_scan_enable_timed.rst>`_
   * - r10
     - 2b94742, clean checkout
     - global route, stopped (ORD-2018)
     - \-
     - \-
     - \-
     - not reached
     - not run
     - not kept
     - `r10 <r10_clean_checkout_grt_crash.rst>`_
   * - r11
     - f041608, clean checkout
     - clock tree, stopped
     - -43,135 (flow, scan_en unbuffered)
     - \-
     - 2,166 hold buffers
     - not reached
     - not run
     - not kept
     - `r11 <r11_scan_enable_held_through_placement.rst>`_
   * - r12
     - 799f562, clean checkout
     - make signoff, end to end
     - -17.7 (sign-off, SS, fab_data[309])
     - -55.8 (sign-off, SS, 7 endpoints)
     - -0.6 ps FF, 2 endpoints; 1,815 hold buffers
     - 0
     - 6 (M8.L.1)
     - 6,909.2 (sign-off)
     - `r12 <r12_make_signoff_clean.rst>`_
   * - r12e
     - on r12's routed database
     - ECO trial, stopped
     - \-
     - \-
     - 274 endpoints, none repaired
     - GRT-0116
     - not run
     - not kept
     - `r12e <r12e_eco_trial.rst>`_
   * - r13
     - 8306c3e, clean checkout; resumed at d969ba3
     - make signoff, end to end in two calls
     - -18.1 (sign-off, SS, u_merge.out_beat[356])
     - -41.4 (sign-off, SS, 6 endpoints)
     - -8.4 ps FF at scan_in[4]; 1,649 hold buffers
     - 0
     - 6 (M8.L.1)
     - 6,954.3 (sign-off)
     - `r13 <r13_clock_gates_and_leaves.rst>`_
   * - r14
     - 0e6455d, clean checkout
     - final report, stopped (PSM-0069)
     - \-
     - \-
     - \-
     - 0
     - not run
     - not kept
     - `r14 <r14_split_cut_stacks.rst>`_
   * - r15
     - abd76a4, clean checkout
     - detailed route, not finished at the stop
     - +45.1 (flow, global route, 45 ps margin)
     - \-
     - +15.0 (flow, global route); 1,472 hold buffers
     - 0
     - not run
     - not kept
     - `r15 <r15_head_unfinished.rst>`_
   * - r16
     - 8dc6d29, clean checkout
     - make signoff, end to end
     - -11.1 (sign-off, SS, fab_data[296])
     - -11.1 (sign-off, SS, 1 endpoint)
     - +3.3 ps FF; 4,246 hold buffers (own count on the final database)
     - 0
     - 0
     - 7,125.7 (sign-off)
     - `r16 <r16_head_with_new_limits.rst>`_
   * - r17
     - from r16's floorplan and placement
     - placement and tree trials, to global route
     - \-
     - \-
     - 329 to 3,550 hold buffers at the tree (E1's 142 does not match its database, see r18)
     - not judged
     - not run
     - not kept
     - `r17 <r17_clock_structure_trials.rst>`_
   * - r18
     - 835deec, clean checkout
     - detailed route stopped to free the machine; finished without the ECO from r19's routed database, whole sign-off
     - +14.9 (flow's ECO timing on extracted parasitics, SS); sign-off setup met
     - 0 (sign-off)
     - +5.2 ps (sign-off); 4,061 hold buffers after global route
     - 0
     - 0 (24,502 after the router's first pass)
     - 7,212.8 (sign-off)
     - `r18 <r18_gate_clones_stopped.rst>`_
   * - r20
     - 96e0219, then 01fc888, clean clone
     - stopped in detailed routing (iteration 1) for the leaf split of 8f9d3e1; trial t1 of the split at global route
     - +37.9 (flow, global route, 45 ps margin)
     - \-
     - 3,633 hold buffers (tree and global route)
     - 0
     - 24,337 after the router's first pass
     - 7,193.0 (own count, global route)
     - `r20 <r20_leaf_nets.rst>`_
   * - r21
     - 8f9d3e1, clean clone (r20's placement)
     - detailed route, not finished at the stop (5,099 violations after iteration 1)
     - +46.7 (flow, global route, 45 ps margin)
     - \-
     - 2,748 hold buffers (tree and global route)
     - 0
     - 26,910 after the router's first pass
     - not counted
     - `r21 <r21_leaf_split.rst>`_
   * - r22
     - 017060c, r21's clone, router at eight threads
     - detailed route stopped in iteration 2; trial t2 (fewer rail stacks, scan order) routed to iteration 1 at fourteen threads
     - +46.7 (flow, global route, 45 ps margin); t2 +48.4
     - \-
     - 175 hold buffers at global route; t2 213
     - 0
     - 26,910 and 5,099 after iterations 0 and 1 (t2: 26,240 and 4,683)
     - not counted
     - `r22 <r22_route_eight_threads.rst>`_
   * - r23
     - 59aecc7, clean clone, new machine; r23b finished it without the ECO
     - detailed route clean after iteration 5 (104 min); ECO route stopped (1,453 M1 and M2 spacing violations); r23b whole sign-off, SIGNOFF FAIL (electrical 327.7 ps at 21 scan enables; clocks met, 23.8 ps clock slew)
     - +2.6 (sign-off, SS func)
     - 0
     - +7.0 ps at FF (sign-off)
     - 0
     - 0 (sign-off deck)
     - 7,448.4 (sign-off)
     - `r23 <r23_leaf_split_routed.rst>`_
   * - r24
     - f23c1e8, then 072fa0f, clean clone
     - detailed route stopped after iteration 1: the M6 patch change (b3b15fb) left the via's own wide M6 pad and slowed routing (27,841 and 5,837 violations against r23's 26,910 and 5,099); reverted in ae8d02c; trials t4 to t6 (scan order, patches, VIA56)
     - +45.7 (flow, global route, 45 ps margin)
     - \-
     - 1,599 hold buffers in the tree (r23: 2,573), 185 at global route
     - 0
     - 27,841 and 5,837 after iterations 0 and 1
     - not counted
     - `r24 <r24_m6_patches_scan_order.rst>`_
   * - r25
     - 6f96472, clean clone
     - the head (r23's grid, scan order, scan-enable leaves), resumed in the next session: detailed route clean after iteration 7 (109 min); ECO route stopped (1,544 violations); 22 gather select slews up to 341.1 ps, read 245.1 at global route
     - -9.8 (flow extraction, SS), +12.1 after the ECO's swaps
     - \-
     - -0.6 ps at FF (flow extraction)
     - 0
     - 0 (router)
     - not counted
     - `r25 <r25_head_scan_order_se_split.rst>`_
   * - r26
     - cc6c5d4, brought to 567c01a while routing; build up to placement from r25
     - clk_core balanced on global-route parasitics (4 delay buffers out, latest 370.6 ps there against r25's 386.7), slew margin 30%; detailed route clean after iteration 7 (137 min); no slew violation; the ECO's hold swaps broke setup (-1050.6 ps) and it stopped; r26b finished without the ECO
     - +6.4 (flow extraction, SS, before the ECO)
     - \-
     - +2.6 ps at FF (flow extraction); 3,920 hold buffers in the tree
     - 0
     - 0 (router)
     - not counted
     - `r26 <r26_tree_balanced_on_global_route.rst>`_
   * - t10
     - trial on r26's global-routed database (scripts in ``runs/t10``)
     - clk_core balanced once more after global route, on the routes that go to detailed routing: one repeater out, 698 leaf nets delayed; leaves that it did not touch moved with the incremental route, the spread on global-route parasitics grew from 76.9 to 81.3 ps; stopped on EST-0104 in the repair after it; not adopted
     - \-
     - \-
     - \-
     - \-
     - not run
     - not counted
     - `t10 <t10_balance_on_final_global_route.rst>`_
   * - t11
     - copy of r27's build folder
     - the ECO with ``design_is_routed -verbose``: the resizer's 23 VT swaps had destroyed the wires of 67 nets; applied by odb's ``swapMaster`` in a session of their own, every net stayed routed
     - -45.7 to +10.1 (ECO, flow extraction, SS)
     - \-
     - \-
     - \-
     - not run
     - not counted
     - `r27 <r27_own_leaf_eco_swaps.rst>`_
   * - r27
     - d4948c1, clean clone, empty build; brought to 0d53183 before detailed routing, to beac67f for r27b
     - own leaf buffer for the flip-flop above the leaves; detailed route clean after iteration 4 (148 min); r27a: ECO dropped (unrouted nets after the resizer's swaps), SIGNOFF FAIL on setup and data slew; r27b: ECO swaps by odb, SIGNOFF OPEN (electrical: 10 gather select slews; record), own checks passed, clk_core 327.5 ps and 72.2 ps at SS, views built
     - +10.1 (sign-off, SS func, r27b)
     - 0
     - +4.7 ps at FF (sign-off)
     - 0
     - 0 (router and deck)
     - 7,303.6 (sign-off)
     - `r27 <r27_own_leaf_eco_swaps.rst>`_
   * - t12
     - 2431e7f's global route on r27's clock-tree database (a work folder of its own)
     - the split after the global route's repairs: net6434 (40 loads) in 8 groups, worst load slew 299.8 to 57.8 ps on global-route parasitics, no net left over the target
     - -7.7 to +43.3 (global route, SS, flow)
     - \-
     - \-
     - 0
     - not run
     - not counted
     - `r28 <r28_grt_split.rst>`_
   * - r28
     - 2431e7f, clean clone, empty build, empty HOME
     - gather select net split after global route; detailed route clean after iteration 7 (131.5 min); ECO one swap; sign-off failed only on the stale pending row ocb:electrical (no data slew over, worst 288.7 ps), own checks passed, clk_core 329.0 ps and 73.4/76.7 ps (SS/FF), views built
     - +11.9 (sign-off, SS func)
     - 0
     - +5.9 ps at FF (sign-off)
     - 0
     - 0 (router and deck)
     - 7,304.5 (sign-off)
     - `r28 <r28_grt_split.rst>`_
   * - r28h
     - 895e46a, fresh clone with a copy of r28's build folder
     - make signoff at the head: no flow stage redone, SIGNOFF PASS (28 passed), own checks passed, views built, status 0
     - +11.9 (sign-off, SS func)
     - 0
     - +5.9 ps at FF (sign-off)
     - 0
     - 0 (router and deck)
     - 7,304.5 (sign-off)
     - `r28 <r28_grt_split.rst>`_
   * - r29
     - d95485e, clean clone, empty build, empty HOME
     - make release-1.1: release 1.1's commit laid by git archive and built with its own Makefile; synthesis to clock tree bit for bit as r28, detailed-route violations after iterations 0 to 2 as r28's (26,088, 4,690, 3,471); stopped in iteration 3 on the loaded machine
     - \-
     - \-
     - \-
     - \-
     - not reached
     - \-
     - `r29 <r29_release_1_1_rebuilt.rst>`_
   * - t13
     - r28's final database, a work folder of its own
     - the ECO's route with no edit: 1,359 M1 and M2 spacing violations after the first pass, all on clock nets whose tapered non-default-rule wires the router judges anew, no wire moved; clean with the rule lifted and the wires put back
     - \-
     - \-
     - \-
     - \-
     - 1,359 (router, no-op)
     - \-
     - `t13 <t13_noop_eco.rst>`_
   * - t14
     - a8357cf to 12160ca, on r28's final database
     - the change routed with every other net held as special wiring: guides, a crash in the router's access points, held wires destroyed and a clock net freed, each mended in turn
     - \-
     - \-
     - \-
     - \-
     - 0 (router)
     - \-
     - `t14 <t14_eco_route_held_nets.rst>`_
   * - r30a
     - 12160ca (flow), 9531c7b (sign-off), copy of r28's build
     - release 1.2's change by ECO: 4 endpoints changed, 12 cells added, 9 removed, 43 nets plus 4 freed routed in two rounds; SIGNOFF FAIL on routing and drc only (26 corner-spacing and end-of-line violations between routed and held nets), frozen passed, own checks passed with every clock figure as r28's
     - +11.9 (sign-off, SS func)
     - 0
     - +5.9 ps at FF (sign-off)
     - 0
     - 26 (sign-off routing), 8 (deck)
     - 7,304.9 (sign-off)
     - `r30 <r30_change_eco.rst>`_
   * - r30b to r30d
     - c01de71, b700bc7, 16559d1, copy of r28's build
     - the held route with the router's own check after each round (26, then 19 violations with a routed net, stopped); every net regular with the clock nets' rule lifted (clean after four passes, but the patch's new nets had no guides, twice)
     - \-
     - \-
     - \-
     - \-
     - 0 (router), new nets unrouted
     - \-
     - `r30 <r30_change_eco.rst>`_
   * - r30e
     - a9d413f (flow), 116157c (sign-off), copy of r28's build
     - release 1.2: global route whole, 43 changed and 15 other nets routed, clean after four passes, all clock wires as released, nothing to repair; signoff --release SIGNOFF PASS (30 passed), own checks passed with release 1.1's clock figures, views built
     - +11.9 (sign-off, SS func)
     - 0
     - +5.9 ps at FF (sign-off)
     - 0
     - 0 (router and deck)
     - 7,304.9 (sign-off)
     - `r30 <r30_change_eco.rst>`_
   * - r31a
     - d4ab7d1, empty build folder
     - release 1.3's RTL and synchronizer placement, stopped at the global route: 148 pairs placed together (widest 1.404 um), 44 second stages moved to their first stage's leaf net, one shared INVx1 of test_mode at 479.8 ps of slew that no repair touches
     - +45.1 (global route, with the 45 ps margin)
     - 0
     - +9.4 ps (tree's repair)
     - 0
     - \-
     - \-
     - `r31 <r31_release_1_3.rst>`_
   * - r31b
     - 0237bc1 (flow), 2e89fda (sign-off), empty build folder
     - release 1.3: one test_mode inverter a slice; no overflow, no net over the split target, clean after eight detailed-route iterations (85 min), nothing for the ECO; signoff --record SIGNOFF PASS (28 passed), then --release; own checks passed, views built
     - +22.4 (sign-off, SS func)
     - 0
     - +3.1 ps at FF (sign-off)
     - 0
     - 0 (router and deck)
     - 7,148.6 (sign-off)
     - `r31 <r31_release_1_3.rst>`_
   * - r32
     - 48b78ba, clean clone, empty build folder and HOME
     - make signoff: synthesis to clock tree bit for bit as r31b, the same detailed-route violations in each iteration, the same final netlist (databases differ in bytes); SIGNOFF PASS (28 passed, record within 2%)
     - +22.4 (sign-off, SS func)
     - 0
     - +3.1 ps at FF (sign-off)
     - 0
     - 0 (router and deck)
     - 7,148.6 (sign-off)
     - `r31 <r31_release_1_3.rst>`_
