r07: own register-file buffers, with chains ordered by location alone
=====================================================================

The RTL of commit 688acc8 and the flow of commit f9a0804 with the power
grid of commit f3ddde3, but with the scan chains still ordered by location
alone (the stitching of commit d98de60). Run to global route in a work
folder of its own; not routed.

From the flow's logs:

::

  4_1_cts    [INFO RSZ-0032] Inserted 4594 hold buffers.
  5_1_grt    [INFO GRT-0018] Total wirelength: 524711 um   (overflow 0)
  5_1_grt    [INFO RSZ-0032] Inserted 5367 hold buffers.

The own measurement (``scripts/measure.sh``) at the clock tree stage gave
``clk_core`` a maximum insertion of 347 ps and a skew of 62 ps at SS (46 ps
at FF), link clocks 4 to 39 ps of skew, register-file offsets of -48 to
+62 ps, and hold buffers of 10.6% of cell area (11,012 cells), over the
10% target. SLVT was 7.3% of cells.

Most hold misses were on scan inputs: neighbours on a chain sat on
different branches of the tree (one a clock gate's, one ungated), whose
arrivals differ by up to 100 ps, while the shift path between them is a
single wire. Decision: order each chain's flops by their clock net first
(commit 1c4e5fc), tried in run r08 from the same placement inputs.
