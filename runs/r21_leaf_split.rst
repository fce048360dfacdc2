r21: the leaf split, detailed routing not finished at the stop
==============================================================

``make signoff`` of commit 8f9d3e1 in the clone and build folder of run
r20 under ``/var/cache``, started at 14:31 from r20's synthesis,
floorplan and placement (their hashes unchanged), with the detailed
router at 14 threads. It was still in the detailed route when the session
ended; nothing after global routing ran, and no sign-off.

Clock tree (``4_1_cts.log``), the same as trial t1 of run r20:

::

  OCB: 1167 leaf nets, 376 split by 599 more buffers, 559 buffers moved to their flip-flops, the farthest by 58.5 um
  OCB: round 0, latest flip-flop arrival 354.1 ps, 802 leaf nets delayed
  OCB: round 1, latest flip-flop arrival 354.1 ps, 194 leaf nets delayed
  OCB: round 2, latest flip-flop arrival 354.1 ps, 15 leaf nets delayed
  [INFO RSZ-0032] Inserted 2573 hold buffers.

Global route: no overflow (M3 the fullest at 40.3%), 175 hold buffers in
its repair, setup +46.7 ps after repair with the 45 ps margin (the
repair's own figure). The clock-slew script of run r20 on this
global-route database (TT Liberty, func SDC, global-route parasitics):
worst clock slew 25.9 ps, on
``clknet_3_6_0_gen_link[1].u_stage.gen_buffer[2].u_low_gate.gclk_clone_2``,
and no clock pin over 60 ps (r18 on the same reading: 115.8 ps, 117 pins;
r18's sign-off: 114.0 ps, 116 pins).

Detailed route:

::

  iteration 0   26,910 violations   37.8 min
  iteration 1    5,099 violations   50.9 min
  iteration 2    4,123 at 60% when this was written

  Viol/Layer (iteration 0) M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl                 0      0      0      0    376      0    657      0    116      0     46      0
  EOL                       0    829      0    223      0    280      0     63      0     48      0      7
  Metal Spacing            14    452      0    981      0   1066      0    732      0   3196      0     26
  Recheck                  22   2944      0   2047      0    769      0    234      0     46      0      9
  Short                     0   1663     75    813     13    509     74    473     25    497      4     18
  eolKeepOut                0   4806      0    896      0   1134      0    416      0    264      0     47

The first pass has 10.6% more violations than r20's (24,337), most of the
rise in M6 spacing and on the cut layers, where the 599 added leaf
buffers and their shorter, denser leaf nets sit. Fourteen threads did not
shorten the router's passes (r20 at eight: 36.3 minutes for iteration 0),
so the count went back to eight after this run.

Open: the routed database, the ECO, the sign-off of the leaf split, and
the routing convergence item (the supply stacks' pads on M6, run r20).
