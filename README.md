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

The picture is the final database of run r18 (`scripts/layout_picture.py`): cells coloured by unit, the register files outlined and labelled, the four slices and the north band, and the gather nets over 10 um.

## Status

**The block is not signed off, and release 1.0 has not been made.** The
last complete sign-off is run r16 (commit 8dc6d29, `make signoff` end to
end from a clean checkout, SIGNOFF FAIL): every check passed but three,
and those three are open items of `signoff/pending`:

- output setup at SS in the func mode, -11.1 ps at `fab_data[296]` from
  `u_merge.out_beat[360]`, 1 of 701 output endpoints (setup inside the core
  and hold met at every corner in both modes; the merge loop had +184.5 ps);
- clock slew, 86.3 ps at TT (at most 60) at 3 of 10,570 clock pins, all
  line-buffer flip-flops of `gen_link[3]`;
- `runs/signoff.csv` still holds run r08's figures.

The own measurement of r16 missed the clock targets of `clk_core`:
379.4 ps of insertion at SS (at most 350) and 123.9 / 116.4 ps of skew at
SS / FF (at most 80). The gate clones of 835deec meet them (run r18).

**The head's gate clones (commit 835deec, run r18, finished from run r19's
routed database) went through the whole sign-off: SIGNOFF FAIL.** Setup
and hold are met at every corner in both modes (hold +5.2 ps), and the
output miss of r16 is gone; DRC, LVS, IR, equivalence, gate simulation
and crossings pass. Left open: data slew 338.9 ps at 3 pins (at most 320),
clock slew 114.0 ps at TT at 116 pins (at most 60), and the record. The
ECO stage of the head (commit cf73712, run r19) repaired the three slew
misses on the extracted parasitics; its routing and the sign-off after it
had not finished at the stop. The own measurement of r18 on sign-off's
extracted parasitics meets every clock target: `clk_core` 336.1 ps of
insertion at SS and 68.0 / 62.7 ps of skew at SS / FF. The records are
`runs/r18_gate_clones_stopped.rst` and `runs/r16_head_with_new_limits.rst`.

**The clock-slew miss of r18 has its cause found and a fix at global
route, not yet signed off.** The nets over the limit are leaf nets of the
tree: the global router puts a net that drives flip-flops on the signal
layers from M2 up (the clock's layers, M4 to M7, hold above the leaves
only), and the tree builder left leaf buffers up to 24 um from their
flip-flops and flip-flops of one leaf spread over up to 26 x 37 um.
Commit 8f9d3e1 splits each leaf by location into groups of at most 20 um
(width plus height), each with a BUFx12 at its centre: on a global route
of that tree (trial t1 of run r20), the worst clock slew at TT reads
25.9 ps and no pin is over 60, where r18's global route read 115.8 ps and
117 pins (and its sign-off 114.0 ps and 116 pins); run r21's own global
route with repair read the same 25.9 ps. Run r21 (8f9d3e1, from r20's
placement) had not finished its detailed route at the stop (5,099
violations after the second pass), so the leaf split has no sign-off yet
and the ECO stage has still not completed a run. The records are
`runs/r20_leaf_nets.rst` and `runs/r21_leaf_split.rst`.

**Run r22 (commit 017060c) was stopped in detailed routing.** It gave
exactly r21's violation counts after the router's first two passes
(26,910 and 5,099) at eight threads instead of fourteen, and took 92.6
minutes for the second pass against 50.9, so commit 61e90e9 routes at
fourteen threads. Trial t2 with fewer supply stacks and a shorter scan
order left 8% fewer violations after the second pass and as many M6
spacing violations, so the stacks' pads are not the main cause of the
slow convergence. The records are `runs/r22_route_eight_threads.rst` and,
for the leaf split, `runs/r21_leaf_split.rst`. The leaf split still has
no sign-off.

**RTL freeze: commit 688acc8.** The RTL has not changed since. **Outline,
fixed at RTL freeze:** core 211.68 x 105.84 um, die 213.84 x 108.00 um,
23,095 um², the limit's goal on `die_area_um2`.

## Targets

Each figure names the run that made it and its commit. r20's trial t1 is
commit 8f9d3e1, r18 is commit 835deec, r16 is commit 8dc6d29 and r13 is commit 8306c3e.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Sustained ingress rate (`bench_ingress_gbps`), three line buffers | at least 63.5 GB/s | 64.05 GB/s | r16 sign-off | met |
| Sustained ingress rate, two line buffers (`make bench-lb2`) | at least 63.5 GB/s | 64.05 GB/s | bench of 809ab49 | met |
| Latency, last flit to `fab_valid` (`bench_latency_cycles`) | at most 11 cycles | 8 cycles | r16 sign-off | met |
| Line and branch coverage | at least 90% | met | r16 sign-off | met |
| Mutants | every mutant caught | 30 of 30 after the round-robin and back-data checks (809ab49) | bench of 809ab49 | met |
| Gate simulation, equivalence, RTL match, crossings of the final netlist | pass | pass | r16 sign-off | met |
| Setup inside the core, both modes, SS/TT/FF | no negative slack | met; merge loop (head registers to header read enables) +184.5 ps at SS | r16 sign-off | met |
| Output setup, func, SS | no negative slack | met (r16: -11.1 ps at `fab_data[296]`) | r18 sign-off | met |
| Hold, both modes, SS/TT/FF | no negative slack | met, +5.2 ps (r16: +3.3 ps at FF) | r18 sign-off | met |
| Data slew and capacitance | at most 320 ps | 338.9 ps at 3 pins (r16: met) | r18 sign-off | missed |
| Clock insertion, `clk_core` | at most 350 ps | 336.1 ps at SS, 232.1 at FF (r16: 379.4 at SS) | r18, `scripts/measure.sh` on sign-off's SPEF | met |
| Clock skew, `clk_core` | at most 80 ps | 68.0 ps at SS, 62.7 at FF (r16: 123.9 and 116.4) | r18, `scripts/measure.sh` on sign-off's SPEF | met |
| Clock insertion and skew, `lclk0` to `lclk3` | at most 350 and 80 ps | at most 181.6 ps and 39.3 ps at SS | r18, `scripts/measure.sh` | met |
| Port skew (sign-off) | at most 50 ps | met | r16 sign-off | met |
| Clock slew (sign-off) | at most 60 ps | 114.0 ps at TT at 116 of 10,570 pins (r16: 86.3 ps at 3); 25.9 ps and no pin over 60 on global-route parasitics with the leaf split of 8f9d3e1 (trial t1, not a sign-off figure) | r18 sign-off; r20 trial t1 | missed |
| Scheduled offsets | within 100 ps | largest 56.4 ps of 40 sinks | r18, `scripts/measure.sh` | met |
| Hold-buffer area | at most 10% of cell area | 5.75% (4,061 cells) | r18, `scripts/measure.sh` | met |
| SLVT share | at most 35% of instances | 8.41% | r18, `scripts/measure.sh` | met |
| Cells | at most 70,000 | met | r16 sign-off | met |
| Die area (goal) | at most 23,095 um² | 23,095 um² | r16 sign-off | met |
| Static IR drop per rail | at most 2% | 1.29% (9.04 mV at 133.5 mW) | r16 sign-off | met |
| Routing, DRC, LVS | clean | clean (0 router violations, no DRC marker, LVS matched) | r16 sign-off | met |
| Antennas | clean | the kit has no antenna rules | r16 sign-off | not applicable |
| Recorded figures (`runs/signoff.csv`) | within 2% | still run r08's figures | r16 sign-off | missed |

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
The views are not committed. They have not yet been built from a sign-off run of the head.

## Known weaknesses

- The detailed router converges slowly on the head: 24,502 violations after
  its first pass, 3,167 after the third and none after the sixth in run
  r19, 4 h 17 min, where run r16 took 69 minutes to route clean. With the
  leaf split, run r21 had 26,910 after the first pass and 5,099 after the
  second (89 minutes); run r22 gave the same counts at eight threads and
  took 92.6 minutes for the second pass against 50.9 at fourteen. The
  supply stacks' M6 pads close about 28% of the M6 tracks to any wire that
  crosses their columns, every 2.7 um (run r20), but a trial with 35% fewer
  rail stacks (t2 of run r22) left as many M6 spacing violations after the
  second pass, so the cause of the slow convergence is still open. The lasting ones lie in the centre of the
  die: M6 wires beside the pads of the supply stacks, and end-of-line
  rules at M2 pin access (run r19). The gate clones add 102 clock nets,
  and the hold buffers of the scan chains 3,044 cells, to that area.
- With the tree cut into branches of at most 64 flip-flops, 3,044 of the
  4,061 hold buffers drive scan inputs (run r18, 5.79% of the cell area
  against 10%): the chains were stitched by clock gate before the gates were
  cloned.
- The ECO stage on the routed database (`make eco`, run by
  `make signoff`) has not yet completed a run on this design: in run r19 it
  repaired 3 slew misses with 2 cells, and its incremental routing had not
  ended at the stop. The router walks the whole die even for a few changed
  nets (over 35 minutes for iteration 0 in r19); since 96e0219 it is not run
  when no net changed.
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
