# Release 1.2 change by ECO

Release 1.2 was release 1.1's routed database with one register change made
by ECO. From release 1.3 on, the design is laid out by the whole flow again,
and the files here are outside the build and CI. They run at commit 5ce3996,
where they stand at the paths below, with `make finish` (the ECO) and
`make change-noop`; `make release-1.1` there builds the start database.

| File | Path at 5ce3996 |
|---|---|
| `flow/change.mk` | `flow/change.mk` |
| `flow/release.mk` | `flow/release.mk` |
| `flow/scripts/eco_change.tcl`, `eco_lib.tcl`, `eco_route.py`, `eco_repair.tcl` | `flow/scripts/` |
| `scripts/eco_patch.py`, `eco_netlist.py` | `scripts/` |
| `signoff/ocb_eco_noop.toml` | `signoff/` |
| `tests/cases/eco/` | `tests/cases/eco/` (`make eco-cases`) |

The sign-off configuration of the ECO, with its `[frozen]` table, is
`signoff/ocb.toml` at that commit. The run records are `runs/t13_noop_eco.rst`,
`runs/t14_eco_route_held_nets.rst` and `runs/r30_change_eco.rst`.
