r28: gather select net split after the global route
===================================================

``make signoff`` in a fresh clone of commit 2431e7f under ``/var/cache``
with an empty build folder and an empty ``HOME``, started at 22:03 on
2026-12-24.

Why
---

Run r27b's sign-off failed the data slew limit at ten pins, up to
358.8 ps at FF (at most 320). Read again on r27's databases with OpenSTA
(SS and FF libraries with the register file's view, ``5_1_grt.odb`` on
global-route parasitics against ``6_final.odb`` on the sign-off's
``SS.spef`` and ``FF.spef``): all ten pins are loads of one net,
``net6434``, driven by ``place6435`` (BUFx10, 40 loads); r27's record
spoke of two nets, which was wrong. The same pin, ``place6433/A``, read:

::

  placement parasitics               130.1 ps (TT)
  global-route parasitics, SS        299.8 ps, after repair_design with a 30% slew margin (target 224 ps)
  sign-off extraction                349.2 ps at TT, 358.8 ps at FF

``net6434`` was the only net of the global-routed design above the
repair's target. ``repair_design`` judges a net on global-route
parasitics but buffers it on its own Steiner estimate of the wire, which
read the net as fine; it sized the driver and left it.

Over the 963 pins above 200 ps at sign-off, the extraction read on
average 1.16 times the global route's slew (95th percentile 1.37, largest
1.48, on a net of three loads at 199.5 ps on the global route). A net at
the repair's target of 224 ps comes to 260 ps at the mean ratio and
307 ps at the 95th percentile, both under 320 ps; at the largest ratio
it would come to 331 ps, so the margin covers the nets seen here but is
not a bound. A net that the repair leaves above its target is not
covered at all.

What changed
------------

2431e7f: ``grt_post.tcl``, run after the global route's repairs
(``POST_GLOBAL_ROUTE_TCL``), splits each signal net whose load slew on
global-route parasitics is still above the repair's target (320 ps less
``SLEW_MARGIN``, 224 ps): its loads are halved along the longer side
until each group has at most 12 loads within 30 um, each group gets a
BUFx4f (SLVT) at its centre, and the changed nets are routed
incrementally. Trial t12 ran the stage on r27's clock-tree database (the
same database this run built, bit for bit): 8 buffers, worst load slew
299.8 to 57.8 ps, no net left above the target, and the worst setup slack
on global-route parasitics from -7.7 to +43.3 ps (the select's slow edge
was on the worst path).

Global route, detailed route, ECO
---------------------------------

The clock-tree database ``4_cts.odb`` came out bit for bit as r27's, and
the global route up to the new step as well (the same net at the same
299.8 ps):

::

  5_1_grt  OCB: split target 224.0 ps (limit 320.0 ps, slew margin 30%), worst setup slack -7.7 ps
  5_1_grt  OCB: split round 1, 1 nets over the target
  5_1_grt  OCB:   net6434 40 loads in 8 groups, worst load slew 299.8 ps before, 57.8 ps after
  5_1_grt  OCB: split round 2, 0 nets over the target
  5_1_grt  OCB: 8 split buffers; 0 nets left over the target; worst setup slack -7.7 ps before, 43.3 ps after

::

  iteration   violations
  0           26,088
  1            4,690
  2            3,471
  3              173
  4               16
  5                3
  6                3
  7                0
  total       131.5 minutes at fourteen threads

::

  ECO before: slow setup 7.8 ps, hold 20.3 ps
  ECO before: fast setup 185.7 ps, hold 5.9 ps
  ECO before: 0 slew and 0 capacitance violations
  ECO repaired: slow setup 11.9 ps, hold 20.3 ps
  ECO cells: 0 added, 1 resized (1 of them to a cell of the same footprint, which keeps its wires), 0 removed

One threshold-voltage swap, applied with its wires kept; the router was
not run.

Sign-off
--------

``runs/r28_signoff.txt`` holds the excerpt. Every check passed except
one item, which is the pending row itself:

::

  FAIL  electrical   fail pending/*: nothing fails under the pending row ocb:electrical: remove the row
                     slew/func/SS 0 pins over; worst place7119/A 288.7 ps (at most 320)
                     slew/func/TT and FF 0 pins over; worst place6830/A 266.6 and 267.4 ps
  PASS  slack        setup/func/SS +11.9 ps, u_merge.popped[31] to u_merge.out_beat[211]
                     hold/func/FF and hold/shift/FF +5.9 ps, u_merge.out_beat[577] to u_merge.out_beat[12]/SI
  PASS  clocks       clock slew 21.9 ps at TT, port skew 27.5 ps (func), 46.4 ps (shift, at most 250)
  PASS  record       17 of 17 items within 2% of runs/signoff.csv (r27b)
  SIGNOFF FAIL ocb (not signed off): 27 passed; failed: electrical

  static drop   VDD 1.76% (12.3 mV), VSS 1.04%
  power         134.9 mW
  cells         44,743 placed; cell area 7,304.5 um2
  wire length   452,423 um; 0 router and 0 deck violations; LVS matched

The worst data slew is now ``place7119/A``, 288.7 ps at SS, a net of three
loads that read 199.5 ps on r27's global route (the ratio 1.48 seen
there). The gather select net is gone from the list. The row
``ocb:electrical`` was removed from ``signoff/pending`` after the run.

The own checks passed: the scan shift (16 chains, 10,562 scan flops),
the reset X simulation, and ``scripts/measure.sh`` on the sign-off's
``SS.spef`` and ``FF.spef``:

::

  clk_core_slow_insertion_max_ps      329.0  at most 350   pass   mean 282.6 over 8602 flip-flops   (r27: 327.5)
  clk_core_slow_skew_ps                73.4  at most 80    pass                                      (r27: 72.2)
  clk_core_fast_insertion_max_ps      234.6  at most 350   pass                                      (r27: 233.0)
  clk_core_fast_skew_ps                76.7  at most 80    pass                                      (r27: 75.3)
  lclk0 to lclk3                      insertion 78.6 to 182.5 ps, skew 9.5 to 41.9 ps
  offsets                              57.8  within 100    pass   40 sinks
  hold_buffer_area_pct                 5.79  at most 10    pass   4,143 cells
  slvt_share_pct                       8.93  at most 35    pass

The clock tree is r27's, so its figures moved only with the routes; the
skew at FF has 3.3 ps of margin. The views were built by ``make views``
in the same make. ``make signoff`` ended with status 2, from the sign-off's
failure on the stale row alone. ``doc/offsets.rst`` was written from this
run by ``make offsets-doc RUN=r28``, and ``runs/route.png`` from its final
database.

The merge loop (the head registers of ``u_merge`` to the header read
enables), read with OpenSTA on the sign-off's ``SS.spef`` and
``flow/sdc/ocb_func.sdc`` on the final database: +188.6 ps at
``gen_link[1].u_hdr_ram.u_macro/ren_in`` (r27: +184.4 ps).

Record
------

After the row was removed, ``signoff run signoff/ocb.toml -j 8 --record``
ran from the checkout at the head, with ``build`` pointing at r28's build
folder (01:27 to 01:50 on 2026-12-25). It compared the lock with the
specification's limits (passed) and wrote ``runs/signoff.csv`` from r28's
figures:

::

  PASS  electrical   13 of 13 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ocb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release
-------

With the new ``runs/signoff.csv`` committed (0484261),
``signoff run signoff/ocb.toml -j 8 --release`` ran from the checkout on
the same build folder (01:52 to 02:17 on 2026-12-25):

::

  PASS  lock         2 of 2 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS ocb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is release 1.1. ``.ci/run`` on a fresh clone of 0484261 with an
empty ``HOME`` passed in the same hour.

make signoff at the head (r28h)
-------------------------------

``make signoff`` in a fresh clone of 895e46a, with a copy of r28's build
folder (its sign-off folder left out) and an empty ``HOME``, 02:20 to
03:06 on 2026-12-25. The stage hashes matched, so no flow stage was
redone; the make ran the sign-off, the own checks and the views, and
ended with status 0:

::

  SIGNOFF PASS ocb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS: 16 chains, 10562 scan flops        (scan shift)
  PASS                                      (reset X simulation)
  measure: passed
  views: corner_FF, corner_SS, corner_TT, layout, lef_check, sdc_func, sdc_shift built

The clone has no lock folder beside it, so lock was not compared there;
the record and release runs from the checkout passed it. A make from an
empty build folder at this head has not been run; its flow inputs are
those of r28's clean run.
