SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
SIGNOFF := signoff run signoff/ocb.toml -j 8

.PHONY: all test bench model early floorplan-test power-sources scan-place ci-flow signoff own-checks clean

all: place

include flow/flow.mk
include flow/views.mk

# the README's test command
test: bench

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The sustained workload with two line buffers per link. LINE_BUFFERS is a
# package constant that no simulator option reaches, so an edited copy of the
# package stands in for rtl/ocb_pkg.sv in this run alone.
BENCH_LB2_WORK ?= build/bench-lb2

.PHONY: bench-lb2
bench-lb2:
	mkdir -p $(BENCH_LB2_WORK)/rtl
	sed 's/LINE_BUFFERS = 3;/LINE_BUFFERS = 2;/' rtl/ocb_pkg.sv > $(BENCH_LB2_WORK)/rtl/ocb_pkg.sv
	grep -q 'localparam int LINE_BUFFERS = 2;' $(BENCH_LB2_WORK)/rtl/ocb_pkg.sv
	tests/bench_sim.sh $(BENCH_LB2_WORK) $(BENCH_LB2_WORK)/rtl +test=workload

# the round-robin and handshake checks of the testbench against broken copies
# of the RTL
.PHONY: bench-cases
bench-cases:
	tests/cases/bench/run.sh build/bench-cases

# bench runs on a gate netlist, as in make gate-case NETLIST=path TEST="hdr_zero short"
GATE_CASE_WORK ?= build/gate-case/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))

.PHONY: gate-case
gate-case:
	test -n "$(NETLIST)" && test -n "$(TEST)" || { echo "name the netlist and the runs: make gate-case NETLIST=path TEST=name"; exit 1; }
	tests/gate_case.sh $(NETLIST) $(GATE_CASE_WORK) $(addprefix +test=,$(TEST))

model:
	$(MAKE) -C murphi all

early: $(PLACED_ODB)
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

floorplan-test: $(PLACED_ODB)
	tests/cases/floorplan/run.sh

# The supply feed points of the drop analysis follow the floorplan's grid. The
# committed list must match the one that the floorplan gives.
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	ODB=$< OUT=build/ocb.sources.toml openroad -no_init -exit scripts/power_sources.tcl
	diff signoff/ocb.sources.toml build/ocb.sources.toml

# scan shift and reset simulations of the placed netlist, and their failing cases
scan-place: $(PLACED_ODB)
	scripts/scan_shift.py $(PLACED_ODB) --work build/scan/place/shift
	scripts/reset_xcheck.py build/scan/place/shift/3_place.v --work build/scan/place/xcheck
	tests/cases/scan/run.sh build/scan/place/shift/3_place.v
	tests/cases/xcheck/run.sh build/scan/place/shift/3_place.v

# the synchronizer check on placed copies with a pair parted or loaded
.PHONY: sync-cases
sync-cases: $(PLACED_ODB)
	tests/cases/sync/run.sh $(PLACED_ODB) build/sync-cases

ci-flow: place place-check sync-cases floorplan-test early power-sources scan-place

# The whole sign-off of the final database, the project's own checks of what
# the command does not measure, and the hand-off views. All three always run.
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v

signoff: finish
	status=0; \
	$(SIGNOFF) --out build/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# The clock measurement reads the sign-off's extracted parasitics where the
# sign-off has written them, and the flow's own SPEF otherwise; its report
# names the files read.
SIGNOFF_SPEF = $(CURDIR)/build/signoff/full/parasitics

own-checks: finish
	status=0; \
	scripts/scan_shift.py $(FINAL_NETLIST) --work build/scan/final/shift || status=1; \
	scripts/reset_xcheck.py $(FINAL_NETLIST) --work build/scan/final/xcheck || status=1; \
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb openroad -no_init -exit scripts/check_sync.tcl || status=1; \
	if [ -f $(SIGNOFF_SPEF)/SS.spef ] && [ -f $(SIGNOFF_SPEF)/FF.spef ]; then \
	  export MEASURE_SLOW_SPEF=$(SIGNOFF_SPEF)/SS.spef MEASURE_FAST_SPEF=$(SIGNOFF_SPEF)/FF.spef; \
	fi; \
	scripts/measure.sh || status=1; \
	exit $$status

# doc/offsets.rst from the own measurement of the run named by RUN
.PHONY: offsets-doc
offsets-doc:
	test -n "$(RUN)" || { echo "name the run: make offsets-doc RUN=rNN"; exit 1; }
	scripts/offset_doc.py build/measure $(FLOW_WORK)/logs/asap7/ocb/$(FLOW_VARIANT) $(RUN) > doc/offsets.rst.new
	mv doc/offsets.rst.new doc/offsets.rst

clean:
	rm -rf build/*
