r31: release 1.3, the whole flow with the synchronizers placed together
=======================================================================

The flow of the head from synthesis to GDS in ``build/flow`` (variant
``base``), on an empty build folder of a new machine, started at 20:59 on
2026-12-25. Flow inputs of d4ab7d1 for r31a, and of 0237bc1 for r31b,
which differs only in ``repair_setup.tcl``.

Why
---

Release 1.2 had two RTL faults and one flow fault. A link was eligible
without ``epoch_valid``, so before the first epoch a link whose marker
carried 0 counted as current and its reads passed those of the earliest
epoch. The link reset reached ``linkN_up``, the credits and the flit input
register only through ``link_active``, two edges late. And nothing in the
flow placed the two stages of a synchronizer together. An inverter sat
between them, since the kit's flip-flops have only ``QN``, and the scan
chain, ordered by location, hung another flop's scan input on the first
stage's output.

The placement of every synchronizer moves, which an ECO that keeps
release 1.2's placement cannot do, so the release is laid out by the whole
flow again.

What changed
------------

- 6de21dc: eligibility requires ``epoch_valid``. ``linkN_up``, both credit
  grants and ``flit_valid_q`` take the reset synchronizer's output.
- d4ab7d1: ``ocb_sync2`` and ``ocb_reset_sync`` keep the inverse in
  ``stage2_n_q``, so the first stage's ``QN`` drives the second stage's
  ``D`` directly. In the synthesized netlist 148 of 148 first stages have
  exactly that one load.
- d4ab7d1: ``scan_stitch.tcl`` puts each second stage beside its first
  after global placement, stitches it right after its first stage, and
  marks the net between them dont_touch. ``place_post.tcl`` places each
  pair side by side in a row after detailed placement and makes both FIRM.
  ``cts_post.tcl`` moves a second stage to its first stage's leaf net.
- d4ab7d1: the clear levels' crossing sources in ``signoff/ocb.toml`` are
  named by the new flop. The earlier names matched the flop's ``q`` net
  name, which the inverted stage no longer carries. With the old names,
  crossings failed on r31a's placed database (8 unlisted crossings,
  ``u_link_clr_sync.stage2_n_q`` to ``u_link_clr_ack_sync.stage1_q``).

r31a: stopped at the global route
---------------------------------

Placement: 148 pairs, every second stage against its first, widest
1.404 um centre to centre (the width of ``DFFASRHQNx1``). After the tree,
44 second stages stood on another leaf net than their first stage and
were moved. The tree's repair could not reach its 15 ps hold margin on
the reset synchronizers' pairs, whose net it may not buffer (+9.4 ps, a
positive slack). Global route had no overflow, but ``grt_post.tcl`` left
one net over the slew target:

::

  OCB: split round 1, 1 nets over the target
  OCB:   _12646_ 479.8 ps
  OCB: 6 split buffers; 1 nets left over the target; worst setup slack 45.1 ps before, 45.1 ps after
  OCB:   left _12646_ 459.4 ps

``_12646_`` is the output of one ``INVx1`` of ``test_mode``, which
synthesis shared among the four links' reset bypasses
(``rst_n = test_mode ? lrstN_n : !stage2_n_q``). It spanned 25 to 163 um.
``test_mode`` is held by case analysis in both modes, so no repair sizes
or buffers it. The split put buffers at the loads but left the inverter
driving the long wire to them. The run was stopped.

Fix (0237bc1): the test_mode tree of ``repair_setup.tcl`` takes the loads
behind an inverter as inverted loads, and gives each slice an ``INVx3`` of
its own behind its buffer.

r31b: to GDS
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Placement
     - 148 pairs placed together, chains of 490 and 711 to 722 flops
     - 3 min
   * - Clock tree
     - 45 second stages moved to their first stage's leaf net. Setup
       +47.6 ps with a 45 ps margin, hold +9.4 ps at the reset
       synchronizer's pair (margin 15 ps), 3,519 hold buffers
     - 3 min
   * - Global route
     - No overflow, no net over the split target, setup +45.1 ps, hold
       +9.7 ps, 309 more hold buffers
     - 6 min
   * - Detailed route
     - 24,548, 4,192, 3,065, 145, 5, 1, 1 and 0 violations after the
       eight iterations, at 14 threads
     - 85 min
   * - ECO
     - Nothing to swap: setup +22.4 ps at the slow corner and hold +3.3 ps
       at the fast one on the flow's extraction
     - under 1 min

The sign-off (``signoff run --record`` on r31b's build, checkout d0e22a8
with 0237bc1's ``repair_setup.tcl`` in the tree) gave
``SIGNOFF PASS ocb: 28 passed`` and wrote ``runs/signoff.csv``
(committed as 2e89fda). ``signoff run --release`` from 2e89fda on the same
build then gave ``SIGNOFF PASS ocb: 29 passed``. The excerpt is in
``r31_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (r30e)
     - r31b
   * - Setup, SS func
     - +11.9 ps
     - +22.4 ps
   * - Hold, FF
     - +5.9 ps
     - +3.1 ps (``scan_in[5]`` to a scan input)
   * - Worst data slew
     - 288.7 ps
     - 289.7 ps at SS (``_38055_/B2``)
   * - Clock slew at TT
     - 21.9 ps
     - 20.9 ps
   * - Port skew, func
     - 46.4 ps
     - 29.7 ps (``clk_core`` at SS)
   * - Cells at synthesis / placed
     - 34,930 / 44,746
     - 34,703 / 43,710
   * - Cell area
     - 7,304.9 um²
     - 7,148.6 um²
   * - Wire length
     - 452,480 um
     - 440,646 um
   * - Power (workload, TT)
     - 134.85 mW
     - 134.11 mW
   * - Static drop, VDD and VSS
     - 1.76% and 1.04%
     - 1.28% and 1.04%

Own checks on r31b's final database (``make own-checks``): scan shift
through 16 chains and 10,562 scan flops passed, the reset X simulation
passed (0 failures), the synchronizer check passed (148 pairs, widest
1.404 um, limit 2.0 um), and ``scripts/measure.sh`` passed:

::

  clk_core_slow_insertion_max_ps      316.4  at most 350            pass   mean 265.2 over 8602 flip-flops
  clk_core_slow_skew_ps                76.2  at most 80             pass
  clk_core_fast_insertion_max_ps      220.5  at most 350            pass   mean 176.2 over 8602 flip-flops
  clk_core_fast_skew_ps                69.4  at most 80             pass
  lclk2_fast_skew_ps                   42.2  at most 80             pass
  hold_buffer_area_pct                 5.46  at most 10             pass   3828 cells named hold<N> or of an HB cell
  slvt_share_pct                       9.81  at most 35             pass   10358 of 105603 cells
  offsets                              49.7  within 100             pass   largest of 40 sinks at FF and SS

Not run or not judged here: no timing figure of the synchronizer pairs
beyond the sign-off's slack (their hold slack is inside the worst figures
above); the register files' timing rests on their typical view.

r32: make signoff from a clean clone
------------------------------------

``make signoff`` in a clean clone of 48b78ba (flow inputs as 0237bc1) with
an empty build folder and an empty ``HOME``. Synthesis, floorplan,
placement and the clock tree gave r31b's databases bit for bit; the
global-route database differs in bytes, as in run r29. Detailed routing
gave the same violations after each iteration (24,548 to 0 in eight) and
the final netlist is byte for byte r31b's, though the databases and the GDS
differ in bytes. The sign-off gave ``SIGNOFF PASS ocb: 28 passed`` with
every figure of r31b (``record`` within 2%; ``lock`` not applicable in a
folder outside the project's). Its own checks passed: scan shift, reset X
simulation, synchronizer check (148 pairs, widest 1.404 um) and
``scripts/measure.sh`` with r31b's figures. The views were built, and
``make signoff`` ended with status 0 after 2 h 8 min.
