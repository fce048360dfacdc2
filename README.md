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
1.0 GHz on every clock.

![Routed design, signal metals M2 to M7](runs/route.png)

The picture is the routed GDS of run r08 (signal metals M2 to M7 only,
drawn by `scripts/gds_picture.py`): the four link slices with their data and
header register files in two tiers in the south, and the merge, output
registers and register unit in the north band. The placement picture of
run r03 is `runs/place.png`.

## Status

The design is **not signed off** (SIGNOFF FAIL). Run r08 is the first full
pass: placement, clock trees, routing, GDS and the whole sign-off in both
modes at both corners, with extracted parasitics. Its flow inputs are those
of commit 1c4e5fc; the sign-off ran with the configuration of commit
3b1977d and its report is excerpted in `runs/r08_signoff.txt`. Every miss
stands in `signoff/pending` with its figure. Bench, coverage and mutant
figures come from the same sign-off run.

**RTL freeze: commit 688acc8.** The RTL has not changed since. From now on
an RTL change needs a reason from a report, a review or a failing test.

Measured at run r08 (sign-off figures): cell area 6,933.8 um², macro area
5,617.9 um² (20 register files), die 205.848 x 103.950 um (21,398 um²),
core 203.69 x 101.79 um (20,733 um²). Cells and macros fill 60.5% of the
core. The outline that 56% and an aspect ratio of 2:1 give, on the row and
site grid (0.27 um rows, 0.054 um sites) with the present 1.08 um core
margin, is a core of **211.68 x 105.84 um** (22,404 um², 56.0%) and a die of
**213.84 x 108.00 um, 23,095 um²**, proposed as the goal on
`die_area_um2`. The flow still uses the outline of the trial floorplan;
the limits file is the specification's and is not edited here.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained ingress rate (`bench_ingress_gbps`) | at least 63.5 GB/s | 64.05 GB/s | r08 sign-off, 3b1977d | met |
| Latency, last flit to `fab_valid` (`bench_latency_cycles`) | at most 11 cycles | 8 cycles | r08 sign-off, 3b1977d | met |
| Line and branch coverage | at least 90% | 100% of lines (456), 99.5% of branches (197 of 198) | r08 sign-off, 3b1977d | met |
| Bench runs and mutants | pass | pass; one survivor, see below | r08 sign-off, 3b1977d | met |
| Gate simulation, equivalence, crossings of the final netlist | pass | pass | r08 sign-off | met |
| Scan shift through all 16 chains of `6_final.v` | every chain | 16 chains, 490 link and 716 to 717 core flops, pass | r08, `scripts/scan_shift.py` | met |
| No control output unknown after reset (Icarus, four-state) | none | 0 of 43,935 samples | r08, `scripts/reset_xcheck.py` | met |
| Setup, func, SS | no negative slack | -211 ps, all on `scan_en`; -26 ps at `fab_data[297]` | r08 sign-off | missed |
| Hold, func, SS/TT/FF | no negative slack | -131 / -107 / -93 ps, all on `scan_en` | r08 sign-off | missed |
| Hold, shift, FF | no negative slack | -1.6 ps on 2 scan inputs | r08 sign-off | missed |
| Data slew | at most 320 ps | 357.7 ps, 31 pins at SS | r08 sign-off | missed |
| Clock insertion per domain | at most 350 ps | `clk_core` 408.9 ps at SS; link clocks 120.7 to 175.0 ps | r08, `scripts/measure.sh` | missed on `clk_core` |
| Clock skew per domain | at most 80 ps | `clk_core` 139.2 ps at SS, 127.0 at FF; link clocks 6.6 to 26.2 ps | r08, `scripts/measure.sh` | missed on `clk_core` |
| Port skew (sign-off) | at most 50 ps | 93 ps at SS on `clk_core` | r08 sign-off | missed |
| Scheduled offsets | within 100 ps | largest 41.7 ps of 40 sinks (`runs/r08_offsets.rst`) | r08, `scripts/measure.sh` | met |
| Hold-buffer area | at most 10% of cell area | 4.27% (2,957 cells) | r08, `scripts/measure.sh` | met |
| SLVT share | at most 35% of instances | 8.11% (9.48% of logic cells) | r08, `scripts/measure.sh` | met |
| Pin sides and link order | as specified | 0 failures | r08, `scripts/measure.sh` | met |
| Utilization | 56% | 60.5% of the core (cells and macros) | r08 | outline declared above |
| Static IR drop per rail, 2 mW per register file | at most 2% | 7.23% VDD, 8.88% VSS | r08 sign-off | missed |
| Routing, M1 to M7 signals, M8 and M9 power | clean | 0 router violations; 1 VDD to VSS short on M8 | r08 | missed |
| Antennas | clean | 0 | r08 sign-off | met |
| DRC | no class beyond a stock block's | M8.S.1 and V8.S.1-2 in the grid's vias | r08 sign-off | missed |
| LVS | clean | the same VDD to VSS short | r08 sign-off | missed |

Run r08 was built through the same stage recipes as `make signoff`
(`make grt`, then the route, finish and GDS steps), from a placement in a
work folder of its own, and its final report stopped before the fix of
commit 3b1977d; that fix was run on a copy of r08's routed database and
gave the final database and GDS. `make signoff` itself has **not** yet run
end to end from a clean checkout: that is open.

Open items and their reasons are listed in `signoff/pending`. Runs that
decided something are recorded in `runs/` (r07 to r09 this pass).

## Known weaknesses

- One mutant survives: with `ocb_handshake` letting its back data follow the
  drop count while the acknowledge is high, `DROPSn` is only a few cycles
  fresher. No port shows it in RTL simulation, because it is a crossing
  hazard rather than a functional change.
- The bench does not check the round-robin order or fairness between links,
  which the interface leaves free. Only `LINE_BUFFERS = 3` is simulated in
  CI, although the bench also passes at 2.
- The Murphi models stand in for a proof at small sizes only: two links, two
  epochs, queues of two headers and one or two line slots, and
  synchronizers as atomic copies. What each leaves out is in the
  specification.
- Flat synthesis drops the module names of combinational cells, so each
  link's line select is placed by the tool rather than held in its slice.
  Placement regions were tried and dropped (run r02).
- The flow's SDC gives `scan_en` five cycles of setup and no hold from the
  clock tree on, so its func-mode paths were never repaired (run r08). With
  it timed (run r09), setup to the early clock-gate pins and hold to the
  late gated flops left no window, and the repair did not converge.
- The gated branches of the `clk_core` tree arrive up to 90 ps after the
  mean; the tree builder balances them only coarsely.
- The grid's stacks are single-cut, where the specification's derivation
  assumed four cuts into each register file, and sign-off estimates
  172.9 mW against the 65 mW that the grid was sized for. The grid also
  has one VDD to VSS short on M8 and spacing errors at its M8 and V8 vias.
- The own measurement reads the flow's SPEF at both corners, not the
  sign-off's per-corner extraction.
- The scan shift simulation is two-state and without delays; the reset
  X simulation is four-state but also without delays.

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
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Tools

The project needs these installed tools: the `signoff` command (version 1.6d)
for sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog (for the reset X simulation), KLayout's Python module in `$PYTHON_EXE` (layout picture), and `rumur` (Debian package)
with a C compiler for the Murphi models.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench, coverage and mutants, and the self-test of the floorplan check |
| `make model` | builds and runs both Murphi models (outside CI, about 3 minutes) |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage; a stage is redone when the content of its inputs changes |
| `make ci-flow` | the flow through placement with its checks, the floorplan check and `signoff run --early` |
| `make route`, `make finish` | the flow to detailed route, and to the final database and GDS |
| `make signoff` | the flow to GDS, the whole `signoff run`, then the own checks: scan shift and reset X simulations of `6_final.v` and `scripts/measure.sh` |

CI runs `.ci/run`, which calls `make test` and `make ci-flow`.
