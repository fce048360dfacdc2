r08: first full pass, placement to GDS and the whole sign-off
=============================================================

Flow inputs of commit 1c4e5fc: the RTL of commit 688acc8, scan chains
grouped by clock net, the mesh of the specification, SLVT BUFx12 trees on
M5 with a buffer of its own for each register-file clock pin, and the flow
SDC with ``scan_en`` given five cycles of setup and no hold. Eight threads.
The final report stopped with ORD-2018 after writing ``6_final.odb``, its
SPEF and netlist (fixed in commit 3b1977d, which no longer sources the SDC
there); the GDS was then streamed from ``6_final.odb`` by the flow's own
GDS step.

Flow, from its logs
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Clock tree and repair
     - setup +0.9 ps at SS on the flow's estimate; 724 hold buffers, +1.5% area
     - 1.6 min
   * - Global route and repair
     - overflow 0; M2 35%, M3 43%, M4 33%, M5 26%, M6 31%, M7 10%;
       540,783 um; setup +0.005 ps, 363 hold buffers, hold margin 10 ps
     - 8 min
   * - Detailed route
     - 0 violations after the repair passes; antenna check 0 nets, 0 pins
     - 55.5 min, 19.4 GB
   * - Fill, final database, GDS
     - 42,618 instances before fill
     - 2 min

Sign-off
--------

``signoff run signoff/ocb.toml -j 8 --record`` (17 minutes). Figures from
its report: die 21,398 um², core 20,733 um², cell area 6,933.8 um²,
wire length 457,770 um, power 172.9 mW, setup slack -0.211 ns, hold slack
-0.131 ns, 57,526 timed endpoints. Excerpts of the report are in
``r08_signoff.txt``.

Passed: lock, design, bench, coverage, mutants, gatesim (final netlist),
equiv, rtl, crossings, placement, macros, grid, antenna, power, parasitics,
corners, sdc, constrained, exceptions, size, goals (some shown as failed
in that run only because their pending rows had become stale).

Missed:

- slack: every ``scan_en`` path in the func mode, setup -211 ps at SS
  (2,512 scan-enable pins) and hold -131 ps at SS, -93 ps at FF; output
  setup -26 ps at ``fab_data[297]``; shift-mode hold -1.6 ps at FF on two
  scan inputs.
- electrical: data slew over 320 ps on 31 pins at SS (worst 357.7 ps).
- clocks: port skew of ``clk_core`` 93 ps at SS (at most 50), clock slew
  108 ps at TT on 6 pins (at most 60).
- routing and lvs: one VDD to VSS short on M8 at (5.130, 79.110) um.
- drc: M8.S.1 (414) and V8.S.1-2 (1,441) markers in the grid's vias.
- ir: 7.23% on VDD and 8.88% on VSS, against 2%.
- structure: two constant AHB outputs and 47 unread AHB inputs not yet
  listed; listed with reasons since (``signoff/ocb.toml``), and
  ``--only structure`` then passes on this database.

Own checks on the final netlist and database
--------------------------------------------

``scripts/scan_shift.py``: 16 chains, 10,562 scan flops, pass.
``scripts/reset_xcheck.py``: 43,935 samples of control outputs, 0 unknown,
pass. ``scripts/measure.sh`` (the flow's SPEF for both corners):

::

  hold_buffer_area_pct                 4.27  at most 10     pass   2957 cells named hold*
  slvt_share_pct                       8.11  at most 35     pass   8119 of 100140 cells
  slvt_logic_share_pct                 9.48  at most 35     pass   4042 of 42618 cells
  pin_failures                            0  0              pass
  clk_core_slow_insertion_max_ps      408.9  at most 350    FAIL   mean 315.9 over 8602 flip-flops
  clk_core_slow_skew_ps               139.2  at most 80     FAIL
  clk_core_fast_insertion_max_ps      295.6  at most 350    pass   mean 206.7
  clk_core_fast_skew_ps               127.0  at most 80     FAIL
  lclk0..3 insertion at SS            120.7 to 175.0        pass   skew 6.8 to 25.0 ps
  offsets                              41.7  within 100     pass   largest of 40 sinks at FF and SS

The latest ``clk_core`` sinks are the line-buffer registers behind their
clock gates (for instance ``gen_link[2].u_stage.gen_buffer[0].high_q[8]``
at 409 ps against a mean of 316 ps): the tree builder balances the gated
branches against the ungated ones only coarsely.
