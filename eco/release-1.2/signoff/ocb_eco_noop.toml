# The ECO with no change (make change-noop), judged by the frozen check
# alone: with nothing changed, nothing may differ from release 1.1.
include = ["signoff/ocb.limits.toml", "signoff/ocb.sources.toml"]
name = "ocb-eco-noop"
design = "design.json"

[files]
synth = "build/release-1.1/flow/results/asap7/ocb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ocb/eco_noop/5_2_eco.odb"

[frozen]
start = "build/release-1.1/flow/results/asap7/ocb/base/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]
