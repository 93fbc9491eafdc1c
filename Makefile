# Screechowl-TDF

# Tool threads for every OpenROAD and Yosys run; other jobs share the machine.
THREADS ?= 8

.PHONY: all signoff
all: final

# physical flow: synth, floorplan, place, groute, check-floorplan, check-floorplan-cases
include flow/flow.mk

# hand-off views: views, update-views, check-views
include flow/views.mk

# own reports: reset-timing, cell-breakdown
include scripts/reports.mk

# own tests
.PHONY: ci gray-code bench bench-cases depth unit-cells fifo-loop four-state scan-ports check-flow scan-shift check-clock-tree
gray-code:
	tests/gray_code/run.sh

bench:
	tb/build.sh

# the bench on broken copies of the RTL or beyond the interlock limits, each of which must fail
bench-cases:
	THREADS=$(THREADS) tests/cases/bench_read_end_early.sh
	THREADS=$(THREADS) tests/cases/bench_skid_ready.sh
	THREADS=$(THREADS) tests/cases/bench_turnaround_lag.sh

# workload and turnaround at FIFO depths 6, 8 and 12
depth:
	tests/depth/run.sh

# cells per unit, hierarchical synthesis
unit-cells:
	THREADS=$(THREADS) scripts/unit_cells.sh

# FIFO loop throughput by depth, at the worst clock phase
fifo-loop:
	python3 scripts/fifo_loop.py 5 6

# no control output unknown after reset, on the synthesized netlist, and its bad case
four-state: build/flow/synth.v
	tests/four_state/run.sh
	tests/four_state/run.sh case

# scan_out is 0 at the RTL's ports in functional mode, shift and capture, from starts at ones and at
# random, and the RTL without the tie of scan_out must fail
scan-ports:
	THREADS=$(THREADS) tests/scan_ports/run.sh
	THREADS=$(THREADS) tests/cases/scan_ports_untied.sh

# every scan chain shifts a pattern through, on the netlist of a database (default: the final one),
# and a copy with one chain broken must fail
SCAN_DB ?= build/flow/final.odb
scan-shift:
	tests/scan_shift/run.sh $(SCAN_DB)
	tests/scan_shift/run.sh case $(SCAN_DB)

# skew and insertion delay of every clock tree at each corner, on a database (default: the final
# one), and a tree with a late leaf, which must fail
TREE_DB ?= build/flow/final.odb
check-clock-tree:
	THREADS=$(THREADS) scripts/check_clock_tree.sh $(TREE_DB)
	THREADS=$(THREADS) scripts/check_clock_tree.sh case

# constraints, macros, supplies and AXI feed-through of the placed database in func mode, then
# databases with an open supply pin and with an AXI input-to-output path, which must fail
check-flow: build/flow/detail_place.odb
	CHECK_MODE=func CHECK_DB=$< openroad -no_init -threads $(THREADS) -exit scripts/check_flow.tcl
	@mkdir -p build/cases
	CASE_DB=build/cases/flow_open_supply.odb openroad -no_init -threads $(THREADS) -exit tests/cases/flow_open_supply.tcl > build/cases/flow_open_supply.log 2>&1
	@if CHECK_MODE=func CHECK_DB=build/cases/flow_open_supply.odb openroad -no_init -threads $(THREADS) -exit \
	  scripts/check_flow.tcl >> build/cases/flow_open_supply.log 2>&1; then \
	  echo "flow_open_supply: check passed a database with an open supply pin"; exit 1; fi
	grep "^FAIL  supply_pins" build/cases/flow_open_supply.log
	CASE_DB=build/cases/flow_axi_feedthrough.odb openroad -no_init -threads $(THREADS) -exit tests/cases/flow_axi_feedthrough.tcl > build/cases/flow_axi_feedthrough.log 2>&1
	@if CHECK_MODE=func CHECK_DB=build/cases/flow_axi_feedthrough.odb openroad -no_init -threads $(THREADS) -exit \
	  scripts/check_flow.tcl >> build/cases/flow_axi_feedthrough.log 2>&1; then \
	  echo "flow_axi_feedthrough: check passed a database with an AXI input-to-output path"; exit 1; fi
	grep "^FAIL  axi_feedthrough" build/cases/flow_axi_feedthrough.log
	@if CHECK_MODE=func CHECK_DB=$< CHECK_EXTRA_SDC=tests/cases/flow_unconstrained_wdata.sdc openroad -no_init \
	  -threads $(THREADS) -exit scripts/check_flow.tcl > build/cases/flow_unconstrained_wdata.log 2>&1; then \
	  echo "flow_unconstrained_wdata: check passed write data flops left with no path"; exit 1; fi
	grep "^FAIL  unconstrained_func" build/cases/flow_unconstrained_wdata.log

# Everything from a clean checkout: the flow to GDS, our own checks on the final database, then the
# whole sign-off run. Every step runs, and the target fails if any of them failed. The views built
# from this database are copied into views/ before their check and the sign-off run, so the commit
# that records the run holds them; the release run at that commit compares them with a fresh build.
signoff: final
	@status=0; \
	CHECK_DB=build/flow/final.odb openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl || status=1; \
	mkdir -p build/cases; \
	CASE_DB=build/cases/routing_li1_wire.odb openroad -no_init -threads $(THREADS) -exit tests/cases/routing_li1_wire.tcl \
	  > build/cases/routing_li1_wire.log 2>&1 || status=1; \
	if CHECK_DB=build/cases/routing_li1_wire.odb openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	  >> build/cases/routing_li1_wire.log 2>&1; then echo "routing_li1_wire: check passed a wire on li1"; status=1; fi; \
	grep "^FAIL  routing_layers" build/cases/routing_li1_wire.log || status=1; \
	$(MAKE) THREADS=$(THREADS) scan-shift || status=1; \
	$(MAKE) THREADS=$(THREADS) check-clock-tree || status=1; \
	$(MAKE) THREADS=$(THREADS) four-state || status=1; \
	$(MAKE) THREADS=$(THREADS) scan-ports || status=1; \
	$(MAKE) THREADS=$(THREADS) bench-cases || status=1; \
	$(MAKE) THREADS=$(THREADS) views update-views check-views || status=1; \
	signoff run signoff/screechowl_tdf.toml -j 4 --record || status=1; \
	$(MAKE) THREADS=$(THREADS) reset-timing || status=1; \
	$(MAKE) THREADS=$(THREADS) scan-enable-timing || status=1; \
	$(MAKE) THREADS=$(THREADS) worst-paths || status=1; \
	$(MAKE) THREADS=$(THREADS) power-breakdown || status=1; \
	$(MAKE) THREADS=$(THREADS) cell-breakdown || status=1; \
	exit $$status

# CI, in two halves side by side. The simulation half: the pointer code test, the depth sweep, the
# scan ports check and its case, then the lock, the design description, every bench run, coverage
# and mutants. The flow half: the flow through detailed placement, the floorplan targets and their
# failing cases, the flow checks and their cases, the four-state check, the scan shift simulation on
# the placed netlist, and the early sign-off run on the placed database, the last three side by side.
# CI fails if either half fails.
.PHONY: ci-tests ci-flow
ci:
	$(MAKE) -j 2 -Oline THREADS=$(THREADS) ci-tests ci-flow
ci-tests:
	$(MAKE) gray-code
	$(MAKE) depth
	$(MAKE) THREADS=4 scan-ports
	signoff run signoff/screechowl_tdf.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci
ci-flow:
	$(MAKE) THREADS=$(THREADS) place
	$(MAKE) -j 3 -Oline THREADS=$(THREADS) ci-placed-checks ci-placed-shift ci-early
.PHONY: ci-placed-checks ci-placed-shift ci-early
ci-placed-checks:
	$(MAKE) THREADS=$(THREADS) check-floorplan check-floorplan-cases check-flow four-state check-strap-ends
ci-placed-shift:
	$(MAKE) THREADS=$(THREADS) scan-shift SCAN_DB=build/flow/detail_place.odb
ci-early:
	signoff run signoff/screechowl_tdf.toml --early build/flow/detail_place.odb -j 4 --out build/signoff/early
