r20: clock leaf nets, stopped in detailed routing for the leaf split
===================================================================

``make signoff`` in a clone of commit 96e0219 under ``/var/cache``, eight
threads, in a copy of run r19's build folder. Every stage ran again, from
synthesis, although their inputs had not changed, since the stage hashes
hold the checkout's path (a weakness listed in the README). It was stopped
in global routing
to take commit 01fc888 (leaf buffers moved to their flip-flops), started
again from the clock tree, and stopped for good at 14:30 in the second
iteration of the detailed route, to start run r21 with the split leaf nets
of 8f9d3e1. No sign-off ran.

The cause of run r18's clock slew
---------------------------------

Run r18's sign-off found 116 of 10,570 clock pins over the clock-slew
limit, 114.0 ps at TT against 60. A session of OpenROAD on r18's final
database, with the TT Liberty, the func SDC and the flow's SPEF, read the
same net and figure, and showed where the slew comes from:

::

  clknet_2_0__leaf_u_merge.out_clk_clone_4   114.0 ps   14 flip-flops   driver BUFx12 at (101.3, 34.6) um,
                                                        flip-flops at x = 78 to 81 um, y = 41 to 49 um
                                                        driver's own output slew 12.2 ps; 18.7 fF of wire
                                                        wire by layer (um): M2 20.6, M3 38.3, M4 7.1, M5 36.6

The driver is fast; the slew is that of about 100 um of wire, half of it
on M2 and M3 (46 and 36 ohm/um in the platform's table, against 19 on M5,
the layer for which the tree builder sizes its branches). The other nets
over the limit are leaf nets of the line buffers, whose 6 to 10
flip-flops spread over up to 26 x 37 um, and delay buffers of the
early-leaf step that stood beside their driver, up to 25 um from their
flip-flops (``clknet_delay_3428479``, 111.0 ps).

Two first readings were wrong and are corrected here:

- Commit 96e0219 set the clock's routing layers before global routing, on
  the belief that the platform's setting (M4 to M7, made in the floorplan
  step) was lost. It is not: the database keeps it (``getMinLayerForClock``
  reads 4 on r18's tree database). The global router applies it to the
  clock nets above the leaves only; a net that drives flip-flops is routed
  on the signal layers, from M2 up. The hook changed nothing and was
  removed in 8f9d3e1.
- Moving each leaf buffer to the centre of its flip-flops (01fc888) moved
  88 buffers, up to 37.7 um, but skipped every net on which the tree
  builder had hung a dummy load (``clkload*``), and left the spread of the
  flip-flops as it was.

The global route's parasitics predict the sign-off's figure on these nets:
on r18's global-route database they read 115.8 ps on the same worst net
and 117 pins over 60 (sign-off: 114.0 ps, 116 pins). The fixes were
therefore judged at global route, with the same script (TT Liberty, func
SDC, ``estimate_parasitics -global_routing``, the slew at every flip-flop
and register-file clock pin):

::

  database                                   worst clock slew, TT   pins over 60
  r18, global route (835deec)                115.8 ps               117
  r20, global route (01fc888, leaf moves)    124.2 ps                99
  trial t1, global route (8f9d3e1)            25.9 ps                 0

Trial t1 ran the tree of 8f9d3e1 and a global route without its repair on
r20's placement, in a work folder of its own. Its tree step printed:

::

  OCB: 1167 leaf nets, 376 split by 599 more buffers, 559 buffers moved to their flip-flops, the farthest by 58.5 um
  OCB: round 0, latest flip-flop arrival 354.1 ps, 802 leaf nets delayed
  [INFO RSZ-0032] Inserted 2573 hold buffers.

``scripts/measure.sh`` on t1's global-route database (placement
parasitics): ``clk_core`` 329.3 ps latest at SS and 37.7 ps of skew (r20:
325.8 and 38.3), 211.8 ps and 29.8 ps at FF, the link clocks at most
194.5 ps and 22.1 ps, offsets within 42.8 ps, hold buffers 5.39% of the
cell area. The 599 added buffers are BUFx12 cells of the tree; the split
keeps the tree's level count, so the latest arrival rose by 3.5 ps only.

Figures of run r20 (01fc888)
----------------------------

Tree: 88 leaf buffers moved, latest arrival 348.0 ps at SS (placement
parasitics), 3,530 hold buffers at the tree and 103 in the global route's
repair. Global route: no overflow (M3 the fullest, 40.4%), setup +37.9 ps
after repair with the 45 ps margin. ``scripts/measure.sh`` on the global
route database: hold buffers 5.58% of the cell area (3,935 cells), SLVT
9.69%, ``clk_core`` 325.8 ps and 38.3 ps at SS.

Detailed routing, iteration 0 (36 min at eight threads), 24,337
violations against r19's 24,502:

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    377      0    488      0     57      0     26      0
  EOL                  0      0    785      0    229      0    261      0     61      0     28      0      1
  Metal Spacing       20      0    392      0    660      0    907      0    517      0   2936      0      6
  Recheck             22      0   2679      0   1930      0    682      0    162      0     49      0     12
  Short                0      1   1643     80    813     20    486     52    329     23    458      6     24
  eolKeepOut           0      0   4635      0    888      0    985      0    375      0    192      0     37

Iteration 1 had reached 80% with 8,922 violations after 46 minutes when
the run was stopped. The M6 spacing violations that persist after
iteration 1 (r19's report of that iteration, 1,047 of them against VDD
or VSS) lie between signal wires and the M6 pads of the supply stacks, in
columns 2.7 um apart under the M9 straps (x = 15.9, 18.6, 24.0, 26.7 um
and on), each marker 0.054 um wide, and most of them between x = 67 and
108 um, the centre of the die where the register files' read data cross
the slices. This is issue 10's routing convergence item, and it is still
open.

What the pads take from M6, read from the floorplan database of this run
(``via5_6_24_32_1_1_144_144`` and ``..._114_114``, 6,750 of them on VDD
alone): each single-cut stack has an M6 pad of 46 x 54 nm, centred on its
rail. The rails stand every 0.27 um, the M6 tracks every 0.064 um from
0.016 um, with 0.032 um wires and 0.032 um spacing. Over the 32 rails of
one period of the two grids, a pad comes closer than the spacing to 2.34
M6 tracks on average (2 to 3), where a pad as tall as the wire would reach
1.97. A column of stacks, under one M9 strap, has a stack on every other
rail (those of the strap's net), so it closes about 2.3 of every 8.4 M6
tracks, some 28%, to any wire that crosses it, and such columns stand
every 2.7 um along the row; the pads on M4 and M2 do the same there.
The next step for the router is a grid with fewer stack columns, or
stacks only where their pads leave the tracks free, judged by its drop at
sign-off (run r16: 1.29% against 2%).

Correction (trial t2 of run r22): the global router's 31.3% reduction of
M6 is the platform's layer adjustment of 0.25 and the macros' blockages,
not the pads. With 35% fewer rail stacks the router reported the same
31.33% on M6, so it does not see the pads, and a change to them can be
judged only by detailed routing.
