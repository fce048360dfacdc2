t10: clk_core balanced on the final global route (trial, not adopted)
=====================================================================

A trial on run r26's global-routed database (``5_1_grt.odb`` of
cc6c5d4), in an ORFS session of its own (``runs/t10/test.tcl``), on
2026-12-24. The scripts are kept in ``runs/t10/``; the flow does not call
them.

Why
---

Run r26 balanced ``clk_core`` on a global route of the tree stage's own
(``cts_post.tcl``), but the sign-off measured 96.5 ps of skew at SS (at
most 80). Per-flip-flop arrivals (SS, late, 5% derate) of the latest
group, ``gen_link[1].u_stage.gen_buffer[0].u_high_gate.gclk_clone_1``,
read in order:

::

  end of the tree stage's balancing (its own global route)   366.9 ps (latest leaf)
  4_1_cts.odb, routed globally again                          381.9 ps
  5_1_grt.odb, the flow's global route                        395.6 ps
  6_final.odb, sign-off's extraction                          372.9 ps

Between the tree stage's database and the flow's global route the
arrivals moved by +3.3 ps on average with a standard deviation of 9.6 ps
(-38.1 to +65.1 ps a flip-flop). The trial balances once more after the
global route's own repairs, on the routes that would go to detailed
routing, and repairs timing after it.

What it does
------------

- late: while leaf nets within 10 ps of the latest arrival have a
  repeater above them (a delay buffer, or a buffer that is its input net's
  only load), the nearest is taken out, if no flip-flop below it comes
  within 20 ps of the earliest arrival;
- early: a leaf net whose earliest flip-flop is more than 65 ps ahead of
  the latest gets a buffer at the centre of its flip-flops; a buffer whose
  leaf then passes the latest arrival is taken out again; two rounds;
- then ``repair_timing_helper`` and an incremental global route.

What it gave
------------

First try. The repeaters first found were the buffers right below two
clock gates; with them taken out, the gates (ICGx3) drove the buffers'
loads themselves and the latest arrival rose:

::

  OCB GRT: clk_core on the final global route, latest flip-flop arrival 384.9 ps, earliest 307.9 ps, 1590 leaf nets
  OCB GRT: late round 0, latest 384.9 ps before, 2 repeaters taken out (clkbuf_0_gen_link\[1\].u_stage.gen_buffer\[2\].u_low_gate.gclk_clone_1 clkbuf_0_u_merge.gen_head\[1\].u_head_gate.gclk), latest 396.1 ps, earliest 307.9 ps after
  [ERROR EST-0104] inconsistent parasitics state

The error came from the first early round, whose buffers
``insert_buffer`` had made. Second try, with repeaters only where a buffer
drives them and the delay buffers made in the database:

::

  OCB GRT: late round 0, latest 384.9 ps before, 1 repeaters taken out (delaybuf_10_clk_core), latest 383.3 ps, earliest 307.9 ps after
  OCB GRT: late round 1, latest 383.3 ps, no repeater to take out above 8 leaf nets
  OCB GRT: early round 0, latest 383.3 ps, floor 318.3 ps, 245 leaf nets delayed, 0 of them taken back as too late; latest 395.2 ps, earliest 316.1 ps after
  OCB GRT: early round 1, latest 395.2 ps, floor 330.2 ps, 459 leaf nets delayed, 6 of them taken back as too late; latest 393.3 ps, earliest 312.1 ps after
  OCB GRT: clk_core balanced: 1 repeaters taken out, 698 delay buffers kept, 6 taken back; latest 393.3 ps (384.9 before), earliest 312.1 ps (307.9 before), spread 81.3 ps (76.9 before)
  [ERROR EST-0104] inconsistent parasitics state

None of the 245 delayed leaves of round 0 passed the latest arrival, yet
the latest rose by 11.9 ps: leaves that the step did not touch moved,
through the incremental global route and the legalization of the new
buffers. The spread grew from 76.9 to 81.3 ps. The second EST-0104 came in
the repair after the step; the trial was not taken further.

Two further readings:

- The global route that ``test.tcl`` runs again on the same database put
  the latest flip-flop at 384.9 ps, where the flow's own route, kept in
  that database, put it at 395.6 ps.
- Trial t9 (the tree stage of commit d4948c1 on r26's placement, which
  changes only ``lclk3``'s tree) gave ``clk_core`` arrivals on its global
  route that differ from r26's by a standard deviation of 9.0 ps a
  flip-flop (-60.9 to +35.7 ps), with the same latest group, 388.8 ps
  against 395.6.

Conclusion
----------

On this design a global route moves ``clk_core``'s arrivals by about 9 ps
a flip-flop (one standard deviation) from one route to the next, and any
incremental change moves leaves that it does not touch. Balancing on
global-route parasitics at either stage therefore works to about that
precision, while the spread to be closed is 77 to 88 ps on global-route
parasitics against a target of 80 ps at sign-off. The step is not adopted;
the skew target stays open (the README and the integration notes give its
attempts).
