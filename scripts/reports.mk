# Reset timing and placed cell reports, rerun on the final database and the sign-off parasitics

REPORTS_WORK ?= build/reports

.PHONY: reset-timing cell-breakdown scan-enable-timing worst-paths power-breakdown

# recovery at ss and removal at ff for every reset domain in both modes, on a database (default: the
# final one) with the last sign-off run's parasitics, then a false path on a synchronizer, which must fail
RESET_DB ?= build/flow/final.odb
reset-timing:
	REPORTS_WORK=$(REPORTS_WORK) THREADS=$(THREADS) scripts/reset_timing.sh $(RESET_DB)
	REPORTS_WORK=$(REPORTS_WORK) THREADS=$(THREADS) scripts/reset_timing.sh case $(RESET_DB)

# placed cells and area by origin on a database (default: the final one) against the synthesized
# netlist of the same run, then a copy of that database with a cell of unknown origin, which must fail
CELLS_DB ?= build/flow/final.odb
cell-breakdown:
	@mkdir -p $(REPORTS_WORK)/cells
	CELLS_DB=$(CELLS_DB) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/cell_breakdown.tcl \
	  > $(REPORTS_WORK)/cells/breakdown.log 2>&1; status=$$?; \
	  grep -v -e "^OpenROAD " -e "^Features " -e "^This program" -e "^Components " -e "^\[INFO " \
	  $(REPORTS_WORK)/cells/breakdown.log; exit $$status
	CASE_BASE=$(CELLS_DB) CASE_DB=$(REPORTS_WORK)/cells/cells_unknown_origin.odb openroad -no_init -no_splash \
	  -threads $(THREADS) -exit tests/cases/cells_unknown_origin.tcl > $(REPORTS_WORK)/cells/cells_unknown_origin.log 2>&1
	@if CELLS_DB=$(REPORTS_WORK)/cells/cells_unknown_origin.odb openroad -no_init -no_splash -threads $(THREADS) \
	  -exit scripts/cell_breakdown.tcl >> $(REPORTS_WORK)/cells/cells_unknown_origin.log 2>&1; then \
	  echo "cells_unknown_origin: breakdown passed a cell of unknown origin"; exit 1; fi
	grep "^FAIL  class spare_buffer_1 " $(REPORTS_WORK)/cells/cells_unknown_origin.log

# worst scan_en arrival at ss on every scan enable pin, on a database (default: the final one) with the
# last sign-off run's parasitics, then a heavy load on the scan enable, which must fail
SCAN_ENABLE_DB ?= build/flow/final.odb
scan-enable-timing:
	@mkdir -p $(REPORTS_WORK)/scan_enable
	SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/scan_enable_timing.tcl \
	  > $(REPORTS_WORK)/scan_enable/check.log 2>&1; status=$$?; grep -e "^PASS " -e "^FAIL " -e "^scan_enable_timing" \
	  $(REPORTS_WORK)/scan_enable/check.log; exit $$status
	@if SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_EXTRA_SDC=tests/cases/scan_enable_heavy_load.sdc openroad -no_init \
	  -no_splash -threads $(THREADS) -exit scripts/scan_enable_timing.tcl > $(REPORTS_WORK)/scan_enable/heavy_load.log 2>&1; then \
	  echo "scan_enable_heavy_load: check passed a scan enable over its bound"; exit 1; fi
	grep "^FAIL  arrival_bound " $(REPORTS_WORK)/scan_enable/heavy_load.log

# worst setup and hold path of every clock and port group in both modes, on a database (default: the
# final one) with the last sign-off run's parasitics, then a port group under a false path, which must fail
PATHS_DB ?= build/flow/final.odb
worst-paths:
	REPORTS_WORK=$(REPORTS_WORK) THREADS=$(THREADS) scripts/worst_paths.sh $(PATHS_DB)
	REPORTS_WORK=$(REPORTS_WORK) THREADS=$(THREADS) scripts/worst_paths.sh case $(PATHS_DB)

# workload power by cell origin from the last sign-off run's power table, on a database (default: the
# final one), then a copy of the table with an instance that the database lacks, which must fail
POWER_DB ?= build/flow/final.odb
POWER_TABLE ?= build/signoff/screechowl_tdf/power/instances.tsv
power-breakdown:
	@mkdir -p $(REPORTS_WORK)/power
	POWER_DB=$(POWER_DB) POWER_TABLE=$(POWER_TABLE) openroad -no_init -no_splash -threads $(THREADS) -exit \
	  scripts/power_breakdown.tcl > $(REPORTS_WORK)/power/breakdown.log 2>&1; status=$$?; \
	  grep -v -e "^OpenROAD " -e "^Features " -e "^This program" -e "^Components " -e "^\[INFO " \
	  $(REPORTS_WORK)/power/breakdown.log; exit $$status
	{ cat $(POWER_TABLE); printf 'no_such_cell\tsky130_fd_sc_hd__buf_1\t0\t0\t0\t0\n'; } > $(REPORTS_WORK)/power/unknown_instance.tsv
	@if POWER_DB=$(POWER_DB) POWER_TABLE=$(REPORTS_WORK)/power/unknown_instance.tsv openroad -no_init -no_splash \
	  -threads $(THREADS) -exit scripts/power_breakdown.tcl > $(REPORTS_WORK)/power/unknown_instance.log 2>&1; then \
	  echo "power_unknown_instance: breakdown passed a table row with no cell"; exit 1; fi
	grep "^FAIL  instances " $(REPORTS_WORK)/power/unknown_instance.log
