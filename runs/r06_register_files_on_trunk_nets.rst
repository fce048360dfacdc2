r06: register files on the register tree, and what that broke
=============================================================

Commit d98de60's placement (run r03's database), with the clock tree hooks
extended: the register files' clock pins were taken off their nets before
the tree (``flow/scripts/cts_pre.tcl``) and, after it, joined to the input
net of the leaf buffer nearest each pin, to clock them one buffer delay
early. The flow SDC left ``scan_en`` free for setup and without hold checks.
Trees of ``BUFx12_ASAP7_75t_L``, estimated on M5.

Setup repair stopped at -31 ps, and hold repair ran out of buffers:

::

  [INFO RSZ-0094] Found 2441 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 9055 endpoints with hold violations.
      final |  0 | 8819 | 0 | +5.2% | -58.786 | -21403.607 | gen_link[0].u_stage.slot_read[4]$_SDFFE_PN0P_/SI
  [INFO RSZ-0032] Inserted 8819 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The cause was read from trial trees built from the same placement, with
the latency of every register and register-file clock pin listed by clock
and by branch (placement wire estimates, M5 for the clock nets).

.. list-table::
   :header-rows: 1

   * - ``clk_core`` at SS
     - Flip-flops (ps)
     - Register files (ps)
   * - No register files on the tree, LVT buffers
     - 349 to 391
     - not connected
   * - No register files on the tree, SLVT buffers
     - 307 to 341
     - not connected
   * - r06's hanging, SLVT buffers
     - 167 to 450
     - 177 to 450
   * - Own buffer beside the nearest leaf, SLVT buffers
     - 307 to 341
     - 330 to 356

The five register files of a slice often had the same nearest leaf, so
their 25 fF pins and about 100 um of wire landed on one net one level above
the leaves, and that branch slowed by up to 100 ps. Buffers that drive
clock gates counted as leaves, so some read clocks hung on nets near the
root and ran 150 ps early. The skew between neighbouring scan flops then
broke hold on 1,770 scan inputs by up to 110 ps, and the repair ran out of
buffers on them.

Fixes, all in the next run:

- Each register-file clock pin gets a clock buffer of its own, fed beside
  the nearest leaf buffer, and a leaf is a buffer that drives flip-flops.
  Write clocks are fed one level up (about 10 ps early at FF, and hold
  misses on write inputs fell from about 1,000 to about 300 endpoints in
  the trial); read clocks beside their leaf.
- Tree buffers of SLVT, which bring ``clk_core`` from 367 to 322 ps of mean
  insertion at SS, under the 350 ps target.
- ``scan_en`` gets five cycles for setup in the flow SDC, because it only
  changes between shift and capture, with every clock at the shift period.
- The enables of the output and skid clock gates leave out the grant. The
  gates sit about 100 ps ahead of their registers in the tree, and their
  enable paths from the merge loop missed setup by 105 ps in the trial.

The run's database was not kept.
