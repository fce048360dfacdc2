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
1.0 GHz on every clock, on an outline of 213.84 x 108.00 um. The sign-off
of run r31b (release 1.3) counted 34,703 cells at synthesis and 43,710 in
the placed and routed design.

![Routed design by unit](runs/route.png)

The picture is release 1.3's final database, run r31b (flow inputs of
0237bc1; `scripts/layout_picture.py`): cells coloured by unit, the register
files outlined and labelled, the four slices and the north band, and the
gather nets over 10 um.

## Release 1.3

Release 1.3 repairs three faults of release 1.2 and is laid out again by
the whole flow, since the third moves every synchronizer:

- Epoch order after a core reset (6de21dc). A link was eligible without
  `epoch_valid`, so before the first epoch a link whose first marker
  carried 0 counted as current and its reads passed the earliest epoch's.
  Eligibility now requires `epoch_valid`. Bench case `test=first_epoch_order`.
- The link port during a link reset (6de21dc). `linkN_up`, the credit
  grants and the flit input register cleared two `lclkN` edges late. They
  now take the reset synchronizer's output, so the port stops at the next
  edge. Bench case `test=link_reset_edge`.
- Synchronizer placement (d4ab7d1, 0237bc1). The two stages of each of the
  148 synchronizer bits are placed side by side in one row and held there,
  the first stage drives only its second stage's data input (and, in
  shift, its scan input), and `scripts/check_sync.tcl` holds the placed
  and final databases to the specification's limits (one row, centres at
  most 2.0 um apart). Final database: 148 pairs, widest 1.404 um.

`make bench-cases` shows each bench case failing on release 1.2's file.
The interface and integration notes were corrected in the same release
(d0e22a8).

**Release 1.3 is signed off: `signoff run --release` gave `SIGNOFF PASS
ocb: 29 passed` (`record` against r31b's own record among them), run from
the checkout at 2e89fda on run r31b's build folder**
(`runs/r31_release_1_3.rst`, excerpt in `runs/r31_signoff.txt`). Before
it, `signoff run --record` on the same build gave `SIGNOFF PASS ocb: 28
passed` and wrote `runs/signoff.csv` (2e89fda). The own checks (scan
shift, reset X simulation, synchronizer check, `scripts/measure.sh`)
passed on r31b's final database and its views were built (`make
own-checks views`). r31b ran from an empty build folder on a new machine,
in the working checkout. Run r32 then ran `make signoff` in a clean clone
of 48b78ba with an empty build folder and an empty `HOME`: the same
detailed-route violations after each iteration, the same final netlist
(the databases differ in bytes), and `SIGNOFF PASS ocb: 28 passed` with
every figure as r31b's (`lock` not applicable outside the project's
folder); its own checks passed, the views were built and the make ended
with status 0 in 2 h 8 min (`runs/r31_release_1_3.rst`). CI
(`.ci/run`) passed on a clean clone of 48b78ba with an empty `HOME`. The
head differs from r31b's flow inputs by one comment in `scan_stitch.tcl`
(d1ad10c). Nothing is in `signoff/pending`.

## Earlier releases

Release 1.2 (signed off at 116157c on run r30e) was release 1.1's routed
database with one register change made by ECO: a 0 written to
`LIMITn.HDR` is stored as 1. Its ECO flow is kept in `eco/release-1.2`,
outside the build and CI, and runs at commit 5ce3996
(`runs/r30_change_eco.rst`).

Release 1.1 (signed off at 0484261 on run r28, a `make signoff` in a clean
clone of 2431e7f with an empty build folder) is the first signed-off
layout (`runs/r28_grt_split.rst`). Release 1.0 (run r27b) was not signed
off: ten data slews of one gather select net were over the limit.
**Outline, fixed at RTL freeze:** core 211.68 x 105.84 um, die 213.84 x
108.00 um, 23,095 um², the limit's goal on `die_area_um2`.

## Targets

Each figure is from run r31b (release 1.3, flow inputs of 0237bc1) and
its sign-off unless the row names another run; "sign-off" is that
`signoff run`, "measure" is `scripts/measure.sh` on the sign-off's
extracted parasitics.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Sustained ingress rate (`bench_ingress_gbps`), three line buffers | at least 63.5 GB/s | 64.05 GB/s | sign-off | met |
| Sustained ingress rate, two line buffers (`make bench-lb2`) | at least 63.5 GB/s | 64.05 GB/s | bench of 9335245 | met |
| Latency, last flit to `fab_valid` (`bench_latency_cycles`) | at most 11 cycles | 8 cycles | sign-off | met |
| Line and branch coverage | at least 90% | 100% and 99.5% | sign-off | met |
| Mutants | caught | 30 of 30, and 20 of 20 in control logic | sign-off | met |
| Gate simulation, equivalence, RTL match, crossings of the final netlist | pass | pass | sign-off | met |
| Setup, both modes, SS/TT/FF | no negative slack | +22.4 ps at SS (func) | sign-off | met |
| Hold, both modes, SS/TT/FF | no negative slack | +3.1 ps at FF (`scan_in[5]` to a scan input) | sign-off | met |
| Data slew and capacitance | at most 320 ps | 289.7 ps at SS (`_38055_/B2`), no pin over | sign-off | met |
| Clock slew | at most 60 ps | 20.9 ps at TT | sign-off | met |
| Port skew | at most 50 ps (func) | 29.7 ps (`clk_core` at SS); shift 51.2 ps against 250 | sign-off | met |
| Clock insertion, `clk_core` | at most 350 ps | 316.4 ps at SS, 220.5 at FF | measure | met |
| Clock skew, `clk_core` | at most 80 ps | 76.2 ps at SS, 69.4 at FF | measure | met |
| Clock insertion and skew, `lclk0` to `lclk3` | at most 350 and 80 ps | at most 185.6 ps and 42.2 ps | measure | met |
| Scheduled offsets | within 100 ps | largest 49.7 ps of 40 sinks | measure | met |
| Hold-buffer area | at most 10% of cell area | 5.46% (3,828 cells) | measure | met |
| SLVT share | at most 35% of instances | 9.81% | measure | met |
| Synchronizer stages | one row, centres at most 2.0 um apart, no other load | 148 pairs, widest 1.404 um | `scripts/check_sync.tcl` | met |
| Cells | at most 70,000 | 43,710 placed | sign-off | met |
| Die area (goal) | at most 23,095 um² | 23,095 um² | sign-off | met |
| Static IR drop per rail | at most 2% | VDD 1.28% (8.96 mV), VSS 1.04% at 134.1 mW | sign-off | met |
| Routing, DRC, LVS | clean | 0 router violations, 0 deck violations, LVS matched | sign-off | met |
| Antennas | clean | the kit has no antenna rules | sign-off | not applicable |
| Recorded figures (`runs/signoff.csv`) | within 2% | recorded from r31b, judged by the release run | sign-off | met |

The static drop is judged with the power of the sustained workload at the
typical corner, each register file at its Liberty view's power (5.56 mW).
The block is fed where the parent's power straps cross its M9 straps, one
pair every 21.6 um of its height, as the integration notes require.

The `clk_core` skew has little margin (3.8 ps at SS): r26, whose tree was
built by the same steps, measured 96.5 ps, and the global routes move its
arrivals by about 9 ps a flip-flop from one route to the next (trial t10).
The hold margin at FF is 3.1 ps, on a scan input port.

Open items and their reasons would be listed in `signoff/pending`; the
list is empty and the file is removed. Runs that
decided something are recorded in `runs/`, with their table in
`runs/README.rst`.

## Hand-off views

`make views` writes GDS, an abstract LEF, Liberty at SS, TT and FF, the
netlist with and without supplies, SPEF at three corners and the SDC of
both modes from the final database; `make signoff` builds them. The
integration notes (section Hand-off views) say what each view leaves out.
The views are not committed. The views of release 1.3 were built by
`make views` from run r31b's final database.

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
- The swap ECO of the full flow (`make eco`, used by `make finish`)
  still routes with every net regular, so it adds no buffer that it would
  have to route and is dropped if its route does not end clean (0d53183).
  The cause of its violations is known (trial t13): the clock nets carry
  the tree's non-default rule, whose doubled spacing the main route tapers
  back to the default at the pins, and the router reading a routed
  database ignores the taper marks. Lifting the rule from the routed clock
  nets for the route, with their wires put back from a copy, made a no-op
  clean in release 1.2's change ECO; `eco.tcl` does not do this yet.
- The two stages of every synchronizer are FIRM from detailed placement
  on, and the net between them is dont_touch, so no repair can add a hold
  buffer there. Their hold slack rests on the two clock pins being on one
  leaf net (`cts_post.tcl` moves a second stage there) and side by side.
- The link reset now reaches `linkN_up`, the credit registers and the flit
  input register at the first `lclkN` edge. Its assertion is asynchronous,
  so when `lrstN_n` falls within a flip-flop's setup window of that edge,
  those registers can resolve either way at it; they are low from the
  next edge on. The path from the reset pin runs through the
  synchronizer's asynchronous clear, which the timing does not trace, as
  for `link_clr` before.
- The sign-off takes at most twelve bench runs, so `test=first_epoch_order`
  and `test=link_reset_edge` run as the last sections of
  `test=core_reset` and `test=link_reset` there; `make bench-cases` also
  runs them alone.
- Data slews are closed before detailed routing: a net that the global
  route's repair leaves above its target (224 ps) is split by
  `grt_post.tcl` (2431e7f; one net in r28). Nets under the target rely on
  the gap between global-route and extracted slews: r27's extraction read
  1.16 times the global route's slew on average and 1.48 times at most,
  and 1.48 times 224 ps would be 331 ps, over the limit. r28's worst data
  slew is 288.7 ps. A miss found at sign-off is not repaired by the swap
  ECO (above) and needs a run from the global route. Synthesis shared one
  INVx1 of `test_mode` among the four links' reset bypasses in run r31,
  which no repair touches since `test_mode` is held by case analysis; the
  test_mode tree now gives each slice an inverter of its own.
- `clk_core`'s insertion and skew were first met together in r27
  (327.5 and 72.2 ps at SS). Before: gate clones (r18, 336.1 ps but clock
  slew failed), the leaf split (r23, 351.2 ps and 79.4 ps), balancing on
  global-route parasitics (r26b, 349.0 ps and 96.5 ps). r27's tree is
  r26's steps; the difference is route-to-route variation, so the skew
  margin is small. r28 built the same tree bit for bit and measured 329.0
  and 73.4 ps at SS, 76.7 ps of skew at FF.
- Balancing on global-route parasitics put 3,920 hold buffers into the
  tree's repair (r25: 1,599; r27: 3,885); all hold buffers together were
  5.79% of the cell area in r27b (at most 10%).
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
| `make bench-cases` | the testbench against broken copies of the RTL (held pointer, back data not held, release 1.1's register unit, and the faults of the release 1.2 review), each of which it must fail |
| `make gate-case NETLIST=path TEST="hdr_zero short"` | the named testbench runs on a gate netlist in place of the RTL, with the ASAP7 cell models and `scan_en` and `test_mode` held at 0; the logs are in `build/gate-case/`, in a folder named after the netlist's folder |
| `make bench-lb2` | the sustained workload with two line buffers per link, printing its rate |
| `make model` | builds and runs both Murphi models (outside CI, about 3 minutes) |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage; a stage is redone when the content of its inputs changes |
| `make ci-flow` | the flow through placement with its checks, the floorplan check and `signoff run --early` |
| `make sync-cases` | the synchronizer check on copies of the placed database with a pair parted along a row, moved a row, loaded by a buffer and split by a buffer, each of which it must fail |
| `make cts`, `make grt`, `make route`, `make eco`, `make fill`, `make finish` | the flow after placement: clock tree, global route, detailed route, the swap ECO on the routed database, fill, and the final database and GDS (variant `base`) |
| `make signoff` | `make finish`, the whole `signoff run`, the own checks (scan shift and reset X simulations of `6_final.v`, the synchronizer check of `6_final.odb`, `scripts/measure.sh`) and `make views`; it fails if any of the three fails |
| `make views` | the hand-off views of the final database into `build/views` (see the integration notes, section Hand-off views) |
| `make offsets-doc RUN=rNN` | writes `doc/offsets.rst`, the offset table and hold-buffer area, from the own measurement of the run in `build/` |
| `openroad -python -exit scripts/layout_picture.py DB.odb OUT.png` | the layout picture of a database |

CI runs `.ci/run`, which calls `make test`, `make bench-cases` and `make ci-flow` (placement, its checks with the synchronizer check and `make sync-cases`, and `signoff run --early`).

The ECO flow of release 1.2 is kept in `eco/release-1.2`, outside the build and CI; it runs at commit 5ce3996 (`eco/release-1.2/README.md`).
