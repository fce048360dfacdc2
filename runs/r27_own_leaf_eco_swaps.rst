r27: own leaf buffer for flip-flops above the leaves; ECO swaps that keep their wires
=====================================================================================

``make signoff`` in a fresh clone of commit d4948c1 under ``/var/cache``
with an empty build folder, started at 15:46 on 2026-12-24. The clone was
brought to 0d53183 (the ECO's bounded route and its drop) at 16:25 and the
make started again before detailed routing began, so that every stage ran
from the content it was hashed with. After the first sign-off (r27a) the
clone was brought to beac67f (the ECO's swaps applied by odb) and
``make signoff`` run again in the same build folder, which redid the ECO,
fill, the final database, the sign-off, the own checks and the views
(r27b). Flow inputs up to detailed routing are those of d4948c1.

Why
---

Run r26b's sign-off failed the clock slew at one pin,
``gen_link[3].u_ingress.data_wdata[93]$_DFF_P_/CLK``, 93.1 ps at TT (at
most 60). Read on r26's final database with the TT extraction:

::

  net clknet_2_3_0_lclk3, driven by clkbuf_2_3_0_lclk3 (BUFx12) at (147.9, 31.3)
    12 leaf buffers at x 185 to 199 um, input slew 99.6 to 110.5 ps
    1 flip-flop, gen_link[3].u_ingress.data_wdata[93], CLK slew 93.1 ps
    wire 17.9 fF; routed on M2 and M3 for the most part (57 M2 and 41 M3
    segments, against 26 and 32 on its sibling clknet_2_2_0_lclk3)

The tree builder had left one flip-flop on a net above the leaves. The
global router keeps a clock net on the clock's layers (M4 to M7) only if no
register pin hangs on it, so this net was routed as a leaf, from M2 up.
It was the only such net in the design (in ``4_1_cts.odb`` and in
``6_final.odb``).

What changed
------------

- d4948c1: ``cts_post.tcl`` gives each flip-flop on a net above the
  leaves a leaf buffer of the tree's type beside it, before the leaf split.
  The ECO repairs hold only where it is missed (margin 0 instead of 5 ps).
- 0d53183: the ECO's incremental route is bounded to two passes, and an
  ECO whose route does not end clean is dropped with a report: the routed
  database goes on to fill unchanged.
- beac67f: the ECO's threshold-voltage swaps are applied by odb's
  ``swapMaster`` in a session of its own (``eco_swaps.tcl``), which keeps
  every wire.

Clock tree, global route, detailed route
----------------------------------------

::

  4_1_cts  OCB: 1 flip-flops on clknet_2_3_0_lclk3, above its leaves, moved to clknet_own_leaf_0 behind clkbuf_own_leaf_0
  4_1_cts  OCB: global-route parasitics, latest flip-flop arrival 393.2 ps, earliest 286.7 ps
  4_1_cts  OCB: late round 1, ... 3 delay buffers taken out, latest 366.9 ps after
  4_1_cts  OCB: early round 0 on placement parasitics, latest flip-flop arrival 337.3 ps, 476 leaf nets delayed
  4_1_cts  [INFO RSZ-0032] Inserted 3885 hold buffers.
  5_1_grt  overflow 0 on every layer (M3 the fullest at 39.03%)
  5_1_grt  [INFO RSZ-0032] Inserted 258 hold buffers.

On the global route's parasitics (SS, late, 5% derate) the ``clk_core``
flip-flops spread from 308.9 to 388.8 ps (r26: 308.0 to 395.6), and the
register clock pins slew at most 29.7 ps; the flip-flop of
``clknet_own_leaf_0`` 18.7 ps.

::

  iteration   violations
  0           25,784
  1            4,566
  2            3,584
  3              199
  4                0
  total       148 minutes at fourteen threads

The route ended clean after iteration 4.

r27a: the ECO dropped
---------------------

::

  ECO before: slow setup -45.7 ps, hold 20.4 ps
  ECO before: fast setup 185.1 ps, hold 4.7 ps
  ECO before: 10 slew and 0 capacitance violations
  [INFO RSZ-0034] Found 2 slew violations.          (repair_design, no cell added)
  [INFO RSZ-0051] Resized 23 instances: 0 up, 0 up match, 0 down, 23 VT
  ECO repaired: slow setup 10.1 ps, hold 20.4 ps
  ECO nets: 0 to route
  ECO DROPPED: the design has unrouted nets after the router's passes

No net was to be routed again, yet the session found the design
unrouted. Run again with ``design_is_routed -verbose`` (trial t11, a copy
of the build folder): 67 nets, those of the 23 swapped cells, had lost
their wires. The resizer's swap destroys the wires of a cell's nets even
where the new cell has the same footprint; odb's ``swapMaster`` on the
same database keeps them (one cell tried, the design stayed routed). This
is also the likely cause of r26's "unrouted nets", which was put down to
the hold swaps. The routed database went on without the swaps, and the
sign-off of r27a:

::

  FAIL  slack        setup/func/SS -45.65 ps, u_merge.popped[31] to u_merge.out_beat[361]; 42 of 22,860 endpoints
  FAIL  electrical   slew/func/SS 10 pins over; worst place6433/A 353.6 ps, place6430/A 350.6 ps (at most 320)
  FAIL  clocks       nothing fails under the pending row ocb:clocks: remove the row
  OPEN  record       runs/signoff.csv of run r08
  SIGNOFF FAIL ocb (not signed off): 24 passed; failed: slack, clocks, electrical; open: record

**The clock slew is closed**: 22.6 ps at TT at the worst register clock
pin (r26b: 93.1 ps). Hold +4.7 ps at FF, port skew 44.0 ps, static drop
1.77% (12.36 mV), power 134.9 mW, 44,735 placed cells, cell area
7,303.6 um², router and deck clean, LVS matched.

The own measurement of r27a (``scripts/measure.sh`` on the sign-off's
``SS.spef`` and ``FF.spef``) passed every figure, **the clock targets of
``clk_core`` included for the first time together**:

::

  clk_core_slow_insertion_max_ps      327.5  at most 350   pass   mean 283.5 over 8602 flip-flops   (r26b: 349.0)
  clk_core_slow_skew_ps                72.2  at most 80    pass                                      (r26b: 96.5)
  clk_core_fast_insertion_max_ps      233.0  at most 350   pass
  clk_core_fast_skew_ps                75.3  at most 80    pass                                      (r26b: 95.1)
  lclk0 to lclk3                      insertion 77.5 to 183.7 ps, skew 8.6 to 42.5 ps
  offsets                              58.4  within 100    pass   40 sinks
  hold_buffer_area_pct                 5.79  at most 10    pass   4,143 cells

The clock tree of ``clk_core`` is built by the same steps as in r26. The
skew moved from 96.5 to 72.2 ps with the global route of a design that
differs only in ``lclk3``'s tree: on this design the routes move
``clk_core``'s arrivals by about 9 ps a flip-flop (one standard deviation,
trial t10), so the margin to 80 ps is not large.

The ten slew misses are on two gather select nets, driven by
``place6435`` (BUFx10, 40 loads over about 50 um) and its neighbour; the
global route's repair with a 30% slew margin left them, and the ECO's
``repair_design`` found two drivers and changed nothing, since a buffer
needs the incremental route.

r27b: the ECO's swaps kept their wires
--------------------------------------

The clone was brought to beac67f and ``make signoff`` run again at
19:53; it redid the ECO, fill, the final database, the sign-off, the own
checks and the views, and ended without an error.

::

  ECO swaps: 23 cells swapped, every net still routed
  ECO summary
    cells: 0 added (0 at input ports), 23 resized, 0 removed, 0 nets routed again
    slow: setup -45.7 -> 10.1 ps, hold 20.4 -> 20.4 ps
    fast: setup 185.1 -> 185.1 ps, hold 4.7 -> 4.7 ps
    slew violations 10 -> 10, capacitance 0 -> 0
    routing violations: the router was not run; 23 swaps applied with their wires kept

Sign-off (``runs/r27b_signoff.txt`` holds the excerpt):

::

  PASS  slack        setup/func/SS +10.1 ps, u_merge.popped[31] to u_merge.out_beat[361]
                     hold/func/FF and hold/shift/FF +4.7 ps, u_merge.out_beat[577] to u_merge.out_beat[12]/SI
                     setup/shift/SS +1,554 ps (scan_en)
  PASS  clocks       clock slew 22.6 ps at TT, port skew 44.0 ps
  OPEN  electrical   slew/func/FF 10 pins over, worst place6433/A 358.8 ps; SS and TT 8 pins, 348.9 and 349.2 ps
  OPEN  record       runs/signoff.csv of run r08
  SIGNOFF OPEN ocb (not signed off): 26 passed; open: electrical, record

  static drop   VDD 1.77% (12.4 mV at clkbuf_0_gen_link[0]...gclk_clone_2), VSS 1.04%
  power         134.9 mW
  cells         44,735 placed; cell area 7,303.6 um2; utilization 58.3%
  wire length   452,252 um; 0 router and 0 deck violations; LVS matched

The own checks passed: the scan shift (16 chains, 10,562 scan flops), the
reset X simulation, and ``scripts/measure.sh`` with the figures of r27a
(the swaps touch no clock). The views were built by ``make views`` in the
same make (about 8 minutes). ``doc/offsets.rst`` was written from this
run by ``make offsets-doc RUN=r27b``. The merge loop (the head registers
of ``u_merge`` to the header read enables), read with OpenSTA on the
sign-off's ``SS.spef`` and ``flow/sdc/ocb_func.sdc`` on the final
database: +184.4 ps at ``gen_link[1].u_hdr_ram.u_macro/ren_in`` (r23:
+177.7 ps).

The gather select slews are the one class left. In r26 the same repair
left none, so the 30% margin is not enough on every route; the fix needs a
new run from the clock tree (a larger margin on those nets, or their split
before routing), which did not fit in the session.

Record
------

``signoff run signoff/ocb.toml -j 8 --record`` on the same build folder
(20:37 to 21:02) wrote ``runs/signoff.csv`` from r27b's figures. It failed
only on the pending row ``ocb:record``, which no longer had anything to
hold open, and the row is removed:

::

  FAIL  record       nothing fails under the pending row ocb:record: remove the row
  SIGNOFF FAIL ocb (not signed off): 26 passed; failed: record; open: electrical
