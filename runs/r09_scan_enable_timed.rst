r09: scan_en timed in the flow, stopped in global-route repair
==============================================================

Run r08's placement (commit 1c4e5fc), with the flow SDC of the clock tree
and later stages reduced to the func mode's constraints, so that
``scan_en`` keeps its port budget of 0 to 400 ps as sign-off times it, and
with margins for the repairs after the tree: setup 20 ps, slew 15%,
capacitance 10%. Eight threads. Stopped by hand in the hold repair of
global route, which was not converging. The change was not committed.

From the flow's logs:

::

  4_1_cts  [INFO RSZ-0094] Found 1879 endpoints with setup violations.
  4_1_cts      final | ... | -29.567 | ... | gen_link[0].u_ingress.hdr_wr_q[7]$_SDFFE_PN0P_/SE
  4_1_cts  [WARNING RSZ-0062] Unable to repair all setup violations.
  4_1_cts  [INFO RSZ-0046] Found 4245 endpoints with hold violations.
  4_1_cts      final | 468 | ... | -161.007 | u_regs.issued_q[29]$_SDFFE_PP0P_/SE
  4_1_cts  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  5_1_grt  hold repair at iteration 3460: -198.275 ps at gen_link[0].u_stage.gen_buffer[1].low_q[46]/SE

What it shows: one ``scan_en`` net reaches 10,562 scan-enable pins and the
test-enable pins of the clock gates. The clock gates sit near the root of
the tree, about 100 ps ahead of the flops, and the gated line-buffer flops
arrive up to 90 ps after the mean. Setup to the early pins and hold to the
late ones then leave the net's delay no window that the repair can find
with one tree of buffers, at the 400 ps input budget of the func mode.
The budget is the specification's and stays. Ways to open the window, for
the next pass: a scan-enable tree of its own per clock branch (the gates'
SE pins fed from a separate, early branch), retiming ``scan_en`` into each
domain through a register, or bringing the gated branches back to the mean
arrival, which the port skew limit asks for anyway.
