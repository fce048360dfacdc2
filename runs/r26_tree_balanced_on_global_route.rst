r26: clk_core balanced on global-route parasitics, slew margin 30%
==================================================================

``make signoff`` in a fresh clone of commit cc6c5d4 under ``/var/cache``,
started at 09:57 with run r25's build folder up to placement copied in
(synthesis, floorplan and placement unchanged by content, so the flow
began at the clock tree). The clone was brought to 567c01a (the ECO's
hold swaps) while it routed; the ECO ran that version.

Why
---

Run r23's own measurement missed the ``clk_core`` insertion target
(351.2 ps at SS, at most 350). A comparison of per-flip-flop clock
arrivals on run r23's databases against the sign-off's extraction
(``SS.spef``):

::

  placement parasitics of 4_cts.odb (as the tree's last step used them)
      error -32.3 to +39.0 ps a flip-flop, mean -12.6
  global-route parasitics of 5_1_grt.odb
      error -44.6 to -23.3 ps, mean -33.0, standard deviation 2.6

The latest flip-flops at sign-off (``gen_link[1].u_stage`` line buffers,
351.2 ps) were ones that placement parasitics had put 20 to 40 ps early,
behind delay buffers of the tree builder (``delaybuf_15`` and
``delaybuf_16``, about 58 ps together) and of the early-leaf step;
global-route parasitics ranked them latest. The same trace without any
delay buffer put the latest leaf 41 ps lower.

What changed (cc6c5d4)
----------------------

- ``cts_post.tcl`` routes the tree globally after the leaf split and the
  register files' clock buffers, and while every leaf net within 10 ps of
  the latest arrival has a delay buffer above it, takes out the nearest one
  of each (the loads move to its input net).
- The early leaves are still delayed on placement parasitics. On
  global-route parasitics (trial t7) that step ran away: 1,063 of 1,166
  leaf nets delayed in its first round, the latest arrival up from 366.9
  to 424.9 ps, 4,996 buffers in four rounds; its first two tries also
  stopped on EST-0104 (buffers inserted on global-route parasitics) and on
  the names that ``insert_buffer`` extends with a number.
- The slew margin from the tree on is 30% (was 20%), from run r25's
  gather select nets (245.1 ps on global-route parasitics, 341.1 ps
  extracted).

Clock tree and global route
---------------------------

::

  4_1_cts  OCB: global-route parasitics, latest flip-flop arrival 392.9 ps, earliest 286.7 ps
  4_1_cts  OCB: late round 0, 1 delay buffers taken out (delaybuf_16_clk_core), latest 377.7 ps after
  4_1_cts  OCB: late round 1, 3 delay buffers taken out (delaybuf_7, delaybuf_17, delaybuf_13), latest 366.9 ps after
  4_1_cts  OCB: late round 2, latest 366.9 ps, 2 leaf nets within 10 ps have no delay buffer above them
  4_1_cts  OCB: early round 0 on placement parasitics, latest flip-flop arrival 337.3 ps, 476 leaf nets delayed
  4_1_cts  OCB: clk_core balanced: 4 delay buffers taken out on global-route parasitics, 484 added on placement parasitics
  4_1_cts  [INFO RSZ-0032] Inserted 3920 hold buffers.     (r25: 1,599)
  5_1_grt  overflow 0 (M3 the fullest at 39.52%)
  5_1_grt  final | ... | 46.588 | ... | fab_data[298]     (setup, 45 ps margin met)
  5_1_grt  [INFO RSZ-0032] Inserted 349 hold buffers.      (r25: 110)

``clk_core`` arrivals on the global-route parasitics of each run's
``5_1_grt.odb`` (mean of early and late arrival, SS, 8,602 flip-flops):

::

  run   latest    earliest   spread
  r23   395.2     305.8      89.5    (sign-off extraction: 351.2 and 79.4)
  r25   386.7     310.1      76.6
  r26   370.6     288.2      82.4

At r23's offset (-33.0 ps, -44.6 at its latest flip-flops) r26's latest
would read about 326 to 338 ps at sign-off; that is an estimate, not a
measurement. The tree's own hold repair inserted 2.5 times r25's buffers:
the moved arrivals cost hold.

Detailed route and ECO
----------------------

::

  iteration   violations   elapsed
  0           26,478       19.3 min
  1            4,701       29.0 min
  2            3,288       27.6 min
  3              271       18.0 min
  4               45        5.8 min
  5                3       33.3 min
  6                3        0.6 min
  7                0        3.7 min
  total                   137.4 min

The route ended clean. The ECO read it with the flow's extraction:

::

  ECO before: slow setup 6.4 ps, hold 21.4 ps      (u_merge.out_beat[196])
  ECO before: fast setup 189.5 ps, hold 2.6 ps
  ECO before: 0 slew and 0 capacitance violations  (r25: 22)
  repair_setup: 1 cell to its SLVT twin, setup 11.7 ps
  ECO hold swaps: round 0, 5 cells slower, 0 put back for setup, fast hold 2.6 ps
  ECO repaired: slow setup -1050.6 ps, hold 21.4 ps; fast setup -678.9 ps
  Error: eco.tcl, 403 ECO: the design has unrouted nets

**The slew margin closed the data slews** (0 against r25's 22), and
setup and hold were met on the routed database before the ECO touched
it. The hold swaps of 567c01a, which had worked on r25's database (trial
t8: FF hold -0.6 to +3.3 ps with two swaps), left hold as it was here and
broke setup by a nanosecond, and the ECO stopped on unrouted nets. The
cause is not yet found; abdb022 takes the swaps out again.

Finished without the ECO (r26b)
-------------------------------

As for r23b, ``5_2_route.odb`` was copied to ``5_2_eco.odb`` by hand in the
same build folder at 14:37 and ``make signoff`` run from the fill. That is
not the head's ``make signoff``: the ECO stage was passed over. Its result
is recorded below if it ended before the session's landing.

r26b sign-off (14:42 to 15:07):

::

  FAIL  clocks       slew/func/TT and slew/shift/TT: 93.076 ps (at most 60),
                     gen_link[3].u_ingress.data_wdata[93]$_DFF_P_/CLK; 1 of 10570 pins over
  FAIL  electrical   nothing fails under the pending row ocb:electrical: remove the row
  OPEN  record       runs/signoff.csv still holds run r08's figures (cell area now 7,320.6 um2)
  SIGNOFF FAIL ocb (not signed off): 25 passed; failed: clocks, electrical; open: record

**The data slews are closed at sign-off** (the electrical check fails only
on its stale pending row, which is removed), and slack, corners, IR,
routing, DRC, LVS, equivalence, gate simulation, crossings, power and the
bench pass. One clock pin of a link clock's tree slews 93.1 ps at TT; it
stands in ``signoff/pending`` as ``ocb:clocks`` and its cause is not yet
read. The own measurement (insertion and skew of ``clk_core`` on the
sign-off's parasitics) had not finished when the session landed.

The own measurement (``scripts/measure.sh`` on the sign-off's
``SS.spef`` and ``FF.spef``, run by ``make signoff`` after the sign-off)
finished at 15:12:

::

  clk_core_slow_insertion_max_ps      349.0  at most 350   pass   mean 281.3 over 8602 flip-flops   (r23: 351.2)
  clk_core_slow_skew_ps                96.5  at most 80    FAIL                                      (r23: 79.4)
  clk_core_fast_insertion_max_ps      253.9  at most 350   pass
  clk_core_fast_skew_ps                95.1  at most 80    FAIL
  lclk3_slow_insertion_max_ps         181.2  at most 350   pass   (skew 42.9)
  hold_buffer_area_pct                 5.95  at most 10    pass   4,269 cells

So taking out the delay buffers above the latest leaves met the insertion
target (349.0 ps, 1.0 ps inside), but the early leaves were raised on
placement parasitics against a latest arrival that those parasitics read
low (337.3 ps), so the earliest flip-flops stayed early and the skew rose
to 96.5 ps. The early step needs arrivals as good as the late step's; on
global-route parasitics it ran away (trial t7), and why is not yet found.
