# Ordered channel bridge (OCB)

The ordered channel bridge is the receiving half of a chiplet GPU's
compute-to-I/O path. One instance takes four die-to-die links from one
compute chiplet, queues each link's headers and data in two-clock SRAMs, and
issues the requests onto one fabric port in epoch order: every request of an
epoch, from all links, before any request of the next, with the links served
round-robin within an epoch. It is built flat in ASAP7 with
OpenROAD-flow-scripts: four link ingress units on their own link clocks, 20
`fakeregfile_128x64` register files, staging with three line buffers per
link, the epoch merge, a 640-bit fabric port and an AHB-Lite slave, at
1.0 GHz on every clock, about 40,000 cells on an outline of
213.84 x 108.00 um.

![Routed design by unit](runs/route.png)

The picture is the final database of run r23 (commit 59aecc7, finished without the ECO as r23b; `scripts/layout_picture.py`): cells coloured by unit, the register files outlined and labelled, the four slices and the north band, and the gather nets over 10 um.

## Status

**The block is not signed off, and release 1.0 has not been made.** The
head is abdb022. Its flow inputs are those of run r26 (cc6c5d4 with the
ECO of cc6c5d4; r26 itself ran the ECO of 567c01a, which abdb022 takes
back out).

- **Run r26** (`runs/r26_tree_balanced_on_global_route.rst`): the tree of
  `clk_core` is balanced on global-route parasitics, which ranked run
  r23's latest flip-flops as the sign-off's extraction did (placement
  parasitics erred by -32 to +39 ps a flip-flop): four delay buffers above
  the latest leaves came out, and the latest arrival on those parasitics
  is 370.6 ps against r25's 386.7 and r23's 395.2 (r23 measured 351.2 ps
  at sign-off). The slew margin from the tree on is 30%. Detailed routing
  ended clean (137 minutes); on the flow's extraction of the routed
  database setup is +6.4 ps at SS, hold +2.6 ps at FF, and **no slew or
  capacitance violation is left** (r25: 22 gather select pins up to
  341.1 ps). The ECO's new hold swaps then broke setup (-1050.6 ps) and
  the ECO stopped; they are taken out. The routed database went to the
  sign-off without the ECO (r26b): SIGNOFF FAIL, 25 passed. **The data
  slews are closed at sign-off** (electrical fails only on its stale
  pending row, now removed); clocks fail on one link-clock pin at 93.1 ps
  of slew at TT (at most 60; pending row `ocb:clocks`); the record is
  open. The own measurement of r26b on the sign-off's parasitics **meets
  `clk_core`'s insertion target (349.0 ps at SS, at most 350) but misses
  its skew target: 96.5 ps at SS and 95.1 at FF (at most 80)**, since the
  early leaves are still raised on placement parasitics; hold buffers are
  5.95% of the cell area.
- **Run r25** (the former head 6f96472) routed clean in 109 minutes; its
  ECO raised 1,544 violations in the incremental route and was stopped
  (`runs/r25_head_scan_order_se_split.rst`).
- The last whole sign-off is still run r23's (59aecc7, finished without
  the ECO as r23b): SIGNOFF FAIL on the data slew of 21 scan enables
  (327.7 ps, at most 320) and on `runs/signoff.csv` (run r08's figures);
  25 checks passed. Its figures are the table's below.

**The ECO stage has not completed a run that needed the router.** Its
incremental detailed route raises over a thousand M1 and M2 spacing
violations far from the changed nets (r23: 1,521; r25: 1,544), which later
passes leave as they are. Setup repair by threshold-voltage swaps works
without the router (r25: -9.8 to +12.1 ps). Where the router's violations
lie is not yet known.

**RTL freeze: commit 688acc8.** The RTL has not changed since. **Outline,
fixed at RTL freeze:** core 211.68 x 105.84 um, die 213.84 x 108.00 um,
23,095 um², the limit's goal on `die_area_um2`.

## Targets

Each figure names the run that made it and its commit. r26b is run r26's
routed database (commit cc6c5d4, ECO passed over) taken to sign-off; r23 is commit
59aecc7 (its sign-off is r23b, finished without the ECO), r18 is commit
835deec and r16 is commit 8dc6d29.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Sustained ingress rate (`bench_ingress_gbps`), three line buffers | at least 63.5 GB/s | 64.05 GB/s | r23 sign-off | met |
| Sustained ingress rate, two line buffers (`make bench-lb2`) | at least 63.5 GB/s | 64.05 GB/s | bench of 809ab49 | met |
| Latency, last flit to `fab_valid` (`bench_latency_cycles`) | at most 11 cycles | 8 cycles | r23 sign-off | met |
| Line and branch coverage | at least 90% | met | r23 sign-off | met |
| Mutants | every mutant caught | 30 of 30 (809ab49); passed in r23's sign-off | r23 sign-off | met |
| Gate simulation, equivalence, RTL match, crossings of the final netlist | pass | pass | r23 sign-off | met |
| Setup, both modes, SS/TT/FF | no negative slack | +2.6 ps at SS (func); outputs +16.0 ps; merge loop (head registers to header read enables) +177.7 ps | r23 sign-off | met |
| Hold, both modes, SS/TT/FF | no negative slack | +7.0 ps at FF | r23 sign-off | met |
| Data slew and capacitance | at most 320 ps | no pin over (r23: 327.7 ps at 21 scan enables) | r26b sign-off (cc6c5d4, ECO passed over) | met, not by the head's own `make signoff` |
| Clock slew (sign-off) | at most 60 ps | 93.1 ps at TT at one pin of 10,570 (r23: 23.8 ps, none over) | r26b sign-off | missed |
| Port skew (sign-off) | at most 50 ps | 39.2 ps (`clk_core`, SS) | r23 sign-off | met |
| Clock insertion, `clk_core` | at most 350 ps | 349.0 ps at SS, 253.9 at FF (r23: 351.2 at SS) | r26b, `scripts/measure.sh` on sign-off's SPEF | met |
| Clock skew, `clk_core` | at most 80 ps | 96.5 ps at SS, 95.1 at FF (r23: 79.4 and 78.6) | r26b, `scripts/measure.sh` on sign-off's SPEF | missed |
| Clock insertion and skew, `lclk0` to `lclk3` | at most 350 and 80 ps | at most 180.0 ps and 38.9 ps at SS | r23, `scripts/measure.sh` | met |
| Scheduled offsets | within 100 ps | largest 53.7 ps of 40 sinks | r23, `scripts/measure.sh` | met |
| Hold-buffer area | at most 10% of cell area | 6.05% (4,414 cells) | r23, `scripts/measure.sh` | met |
| SLVT share | at most 35% of instances | 9.87% | r23, `scripts/measure.sh` | met |
| Cells | at most 70,000 | 45,477 placed | r23 sign-off | met |
| Die area (goal) | at most 23,095 um² | 23,095 um² | r23 sign-off | met |
| Static IR drop per rail | at most 2% | VDD 1.35% (9.43 mV), VSS 1.04% at 136.2 mW | r23 sign-off | met |
| Routing, DRC, LVS | clean | 0 router violations; the sign-off deck passed on the 49 of 242 windows that the tool drew, and left 38,060 markers of 19 rules that the kit's stock blocks also break unjudged, as it does for every block; LVS matched | r23 sign-off | met |
| Antennas | clean | the kit has no antenna rules | r23 sign-off | not applicable |
| Recorded figures (`runs/signoff.csv`) | within 2% | still run r08's figures | r23 sign-off | missed |

The static drop is judged with the power of the sustained workload at the
typical corner, each register file at its Liberty view's power (5.56 mW).
The block is fed where the parent's power straps cross its M9 straps, one
pair every 21.6 um of its height, as the integration notes require.

Open items and their reasons are listed in `signoff/pending`. Runs that
decided something are recorded in `runs/`, with their table in
`runs/README.rst`.

## Hand-off views

`make views` writes GDS, an abstract LEF, Liberty at SS, TT and FF, the
netlist with and without supplies, SPEF at three corners and the SDC of
both modes from the final database; `make signoff` builds them. The
integration notes (section Hand-off views) say what each view leaves out.
The views are not committed. The last were built by `make views` from run r23's final database (59aecc7, finished without the ECO as r23b), in about 8 minutes; they are not a release.

## Known weaknesses

- The detailed router needs many passes on this design: run r23 (59aecc7)
  had 26,910 violations after its first pass, 5,099 after the second,
  3,586 after the third and none after the sixth, 104 minutes at fourteen
  threads on its machine (r19, on a slower and shared machine: 4 h 17).
  After the third pass, M6 spacing to the supply nets was the largest
  class (703 of 3,586). The cause found in r23: the grid generator met
  M6's minimum area at each rail stack with a 54 nm square patch, which
  M6's spacing table keeps 72 nm from any wire, so an M6 wire could cross
  both kinds of stack column on about one track in seven. The head draws
  the patches one wire tall (b3b15fb), but the stack's own M5-to-M6 via
  keeps a 46 x 54 nm pad on M6, so the shapes stayed wide and routing got
  slower (run r24), and the head reverts it; the via's replacement is
  drawn in trial t6 and not yet routed. End-of-line rules at M2 pin access are the other large class.
- With the tree cut into branches of at most 64 flip-flops, 3,044 of the
  4,061 hold buffers drive scan inputs (run r18, 5.79% of the cell area
  against 10%): the chains were stitched by clock gate before the gates were
  cloned.
- The ECO stage on the routed database (`make eco`, run by
  `make signoff`) has not yet completed a run that needed the router. Its
  repairs work (r19: 3 slew misses with 2 cells; r23: 21 with one
  buffer), but its incremental detailed route raises over a thousand M1
  and M2 spacing violations away from the changed nets, which further
  passes leave as they are (r23: 1,521, then 1,453; r25: 1,544), and the
  router walks the whole die each pass (22 minutes for the first in r23).
  The cause is not found. So the ECO repairs setup by threshold-voltage
  swaps only (a swap to a cell of the same footprint keeps its wires),
  inserts hold buffers only where hold is missed (margin 0, d4948c1), does
  not run the router when no net changed, bounds the router to two passes,
  and, if the route does not end clean, is dropped: the routed database
  then goes on to fill unchanged, the sign-off judges it as routed, and
  `5_2_eco_dropped.txt` in the flow's reports says what was dropped and
  why (0d53183).
- The leaf split that closes the clock slew made `clk_core`'s insertion
  351.2 ps at SS on the sign-off's parasitics (r23; at most 350, r18
  336.1) and its skew 79.4 ps (at most 80). Three attempts on it: gate
  clones (r18, 336.1 ps but clock slew failed), the leaf split (r23,
  351.2 ps), and balancing on global-route parasitics (r26b, 349.0 ps,
  met, but the skew rose to 96.5 ps against at most 80).
- Balancing on global-route parasitics put 3,920 hold buffers into the
  tree's repair (r25: 1,599); all hold buffers together were 5.95% of the
  cell area in r26b (at most 10%).
- The early-leaf step still runs on placement parasitics; on global-route
  ones it ran away (trial t7, recorded in runs/r26). Balancing once more
  on the final global route (trial t10) widened the spread, since each
  global route and each incremental change moves `clk_core`'s arrivals by
  about 9 ps a flip-flop (one standard deviation).
- The leaf split of 8f9d3e1 adds 599 BUFx12 cells to the tree (trial t1),
  and the latest `clk_core` arrival at placement rose from 348.0 to
  354.1 ps on the tree builder's own estimate (329.3 ps on the own
  measurement with placement parasitics, against 350).
- The Murphi models stand in for a proof at small sizes only: two links, two
  epochs, queues of two headers and one or two line slots, and
  synchronizers as atomic copies. What each leaves out is in the
  specification.
- Flat synthesis drops the module names of combinational cells, so each
  link's line select is placed by the tool rather than held in its slice.
  Placement regions and fences were tried and dropped (runs r02 and r17).
- The flow's setup and hold margins (45 and 15 ps) are set from the gap
  between global-route and sign-off parasitics seen in runs r12 and r13;
  they cost area.
- The scan shift simulation is two-state and without delays; the reset
  X simulation is four-state but also without delays.
- The register files have a typical view only, so every timing figure
  through them is an estimate, and the GDS holds them as empty cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the project's own model of the register file macro |
| `tb/`, `model/` | self-checking testbench and the reference model of the ordering rules |
| `murphi/` | Murphi models of the epoch protocol and of the merge pipeline |
| `flow/` | OpenROAD-flow-scripts configuration, constraints for both modes and the Tcl hooks |
| `scripts/` | the floorplan check, scan shift and reset X simulations, own measurements, supply feed points and layout pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and report excerpts |
| `tests/cases/` | bad inputs that the project's own checks and the testbench must reject |

## Tools

The project needs these installed tools: the `signoff` command (version 1.6d)
for sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD (also for the layout picture, through its
Python interpreter), Verilator 5, Icarus Verilog (for the reset X
simulation), `patch` (for the testbench's broken copies of the RTL), and
`rumur` (Debian package) with a C compiler for the Murphi models.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench, coverage and mutants |
| `make bench-cases` | the testbench against broken copies of the RTL (held pointer, back data not held), each of which it must fail |
| `make bench-lb2` | the sustained workload with two line buffers per link, printing its rate |
| `make model` | builds and runs both Murphi models (outside CI, about 3 minutes) |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage; a stage is redone when the content of its inputs changes |
| `make ci-flow` | the flow through placement with its checks, the floorplan check and `signoff run --early` |
| `make cts`, `make grt`, `make route`, `make eco`, `make fill`, `make finish` | the flow to the clock tree, global route, detailed route, the ECO on the routed database, fill, and the final database and GDS |
| `make signoff` | the flow to GDS, the whole `signoff run`, the own checks (scan shift and reset X simulations of `6_final.v`, `scripts/measure.sh`) and `make views`; it fails if any of the three fails |
| `make views` | the hand-off views of the final database into `build/views` (see the integration notes, section Hand-off views) |
| `make offsets-doc RUN=rNN` | writes `doc/offsets.rst`, the offset table and hold-buffer area, from the own measurement of the run in `build/` |
| `openroad -python -exit scripts/layout_picture.py DB.odb OUT.png` | the layout picture of a database |

CI runs `.ci/run`, which calls `make test`, `make bench-cases` and `make ci-flow`.
