r25: the head with r23's grid, the scan order and the scan-enable leaves
========================================================================

``make signoff`` in a fresh clone of commit 6f96472 under ``/var/cache``,
started at 06:20 with an empty build folder: run r23's grid (b3b15fb
reverted), the scan order of d5d030e, the scan-enable leaves of f23c1e8
and the ECO's threshold-voltage swaps of 072fa0f. It was still running
when the work of this session had to land, so it has no sign-off.

Placement and clock tree are those of r24, whose grid change does not
touch placement:

::

  3_5_place_dp  OCB: 59 scan-enable nets over 40 pins, 61 buffers added
  4_1_cts       OCB: round 2, latest flip-flop arrival 358.6 ps, 17 leaf nets delayed
  4_1_cts       [INFO RSZ-0032] Inserted 1599 hold buffers.

The checks of ``make ci-flow`` other than the scan simulations were run on
its placed database beside the clock tree (``make place-check
floorplan-test early power-sources``): the flow's checks and the
floorplan check passed, each bad floorplan case failed as expected, the
early sign-off gave SIGNOFF PARTIAL with placement, constrained,
exceptions and sdc passed, and the feed points matched. The scan shift and
reset X simulations passed on r24's placed netlist, whose scan chains and
scan-enable leaves are the same.

Global route (``5_1_grt.log``):

::

  overflow 0 (M3 the fullest at 39.36%, M6 28.57%)
  final | ... | 45.353 | ... | fab_data[309]   (setup, 45 ps margin met)
  [INFO RSZ-0032] Inserted 110 hold buffers.      (r23: 175)

Detailed routing started at 06:44.

::

  iteration 0   25,892 violations   21.1 min   M6 metal spacing 3,005   (r23: 26,910, 21.1 min, 3,196; r24: 27,841, 26.7 min, 5,140)

With r23's grid the first pass is back to r23's pace, with 4% fewer
violations (the shorter scan chains). The second pass was running when
the session landed at 07:12; the landing stops the run, so the head's
routed database, ECO and sign-off are the first work of the next session.

Detailed route, ECO and what they decided
------------------------------------------

The next session ran ``make signoff`` again in the same clone with the
same build folder (the head 7ccfc10 differs from 6f96472 only in
``runs/`` and the README), so the flow resumed at detailed routing with
the stages before it unchanged by content. The route ended clean:

::

  iteration   violations   elapsed
  0           25,892       21.2 min
  1            4,843       31.1 min   (r23: 5,099)
  2            3,403       24.6 min   (M6 metal spacing 637, M2 eolKeepOut 909)
  3              225       18.2 min
  4                4        5.0 min
  5, 6             2        2.3 min
  7                0        7.0 min
  total                   109.4 min (detailed_route: 6,704 s), peak 22.4 GB

The ECO (``5_2_eco.log``) read the routed database with the flow's
extracted parasitics:

::

  ECO before: slow setup -9.8 ps, hold 8.8 ps       (u_merge.out_beat[203]; output fab_data[309] -7.8 ps)
  ECO before: fast setup 185.4 ps, hold -0.6 ps
  ECO before: 22 slew and 0 capacitance violations   (up to 341.1 ps at _47297_/B2)
  [INFO RSZ-0034] Found 2 slew violations.            (repair_design)
  [INFO RSZ-0051] Resized 5 instances: ... 5 VT       (setup 12.1 ps after)
  ECO repaired: slow setup 12.1 ps, hold 25.7 ps; fast hold 5.9 ps; 14 slew violations left
  ECO cells: 3 added, 5 resized (5 of them to a cell of the same footprint, which keeps its wires)
  ECO nets: 6 to route
  ECO route, iteration 0: 1,544 violations in 20.6 min (M1 metal spacing 519, M2 929)

This is r23's pattern again (1,521 after the first pass there), and the
ECO was stopped in its second pass at 10:19; the routed database has no
sign-off. The setup repair by threshold-voltage swaps worked and needs no
route. What needed one: two hold buffers and one slew buffer.

**The slew misses are not the scan enables any more**: the 22 pins are
inputs of AO22 and AO32 gates of the gather on three select nets from
placement's repair (``net6409``, a BUFx10 with 62 loads; ``net6455``,
BUFx10, 51; ``net6617``, BUFx6f, 47). On the global-route parasitics of
this run's ``5_1_grt.odb`` the worst of them read 245.1 ps
(``_47297_/B2``; 243.7, 238.3, 228.4 and 234.5 ps on four others), against
341.1 ps extracted: 1.39 times more. The flow's repair at global route aims
20% under the limit (256 ps), so it left them. Commit cc6c5d4 raises the
slew margin from the tree on to 30% (224 ps, 311 ps at that ratio). The
ECO's repair_design saw only 2 of the 22: it estimates the nets that it
visits from Steiner trees on placement, not from the extraction.

**Clock tree.** On global-route parasitics the latest ``clk_core``
flip-flop of this run arrives at 386.7 ps (r23: 395.2 ps, which the
sign-off's extraction put at 351.2). Commit cc6c5d4 changes how the tree
is balanced (run r26).
