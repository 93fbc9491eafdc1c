# Physical flow: ORFS synthesis, then our own OpenROAD stages

FLOW := build/flow
RTL_DIR ?= rtl
OPENROAD := openroad -no_init -threads $(THREADS) -exit
STAGE_TIME = env time -f "%C: %e s, %M KB" -a -o $(FLOW)/logs/stage_times.txt
ORFS_RESULTS := $(FLOW)/orfs/results/sky130hd/screechowl_tdf/base

.PHONY: synth floorplan place cts groute route final check-floorplan check-floorplan-cases FORCE
.DELETE_ON_ERROR:

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/scan.odb
place: $(FLOW)/detail_place.odb
cts: $(FLOW)/cts.odb
groute: $(FLOW)/global_route.odb
route: $(FLOW)/final.odb
final: $(FLOW)/final.gds

# Content keys
# A stage reruns when the hash of its committed inputs changes. File dates are not used, so a fresh
# checkout over an old build folder rebuilds nothing that is still current.
STAGE_SETTINGS := flow/settings.tcl
TIMING_INPUTS := flow/timing.tcl constraints/func.sdc constraints/screechowl_tdf.sdc
KEY_views := flow/sram_views.sh
KEY_synth := flow/config.mk constraints/func.sdc $(sort $(wildcard $(RTL_DIR)/*.sv))
KEY_floorplan := flow/floorplan.tcl $(STAGE_SETTINGS)
KEY_macros := flow/macros.tcl $(STAGE_SETTINGS)
KEY_pins := flow/pins.tcl $(STAGE_SETTINGS)
KEY_grid := flow/grid.tcl $(STAGE_SETTINGS)
KEY_taps := flow/taps.tcl $(STAGE_SETTINGS)
KEY_scan := flow/scan.tcl $(STAGE_SETTINGS)
KEY_global_place := flow/global_place.tcl $(STAGE_SETTINGS) $(TIMING_INPUTS)
KEY_stitch := flow/stitch.tcl $(STAGE_SETTINGS)
KEY_channels := flow/channels.tcl $(STAGE_SETTINGS)
KEY_repair := flow/repair.tcl $(STAGE_SETTINGS) $(TIMING_INPUTS)
KEY_detail_place := flow/detail_place.tcl $(STAGE_SETTINGS) $(TIMING_INPUTS)
KEY_cts := flow/cts.tcl flow/clock_trunk.tcl flow/clock_buffer.tcl flow/stage_report.tcl flow/tree_constraints.tcl $(STAGE_SETTINGS) $(TIMING_INPUTS)
KEY_global_route := flow/global_route.tcl flow/repeaters.tcl flow/stage_report.tcl flow/tree_constraints.tcl $(STAGE_SETTINGS) $(TIMING_INPUTS)
KEY_detail_route := flow/detail_route.tcl flow/post_route.tcl flow/repeaters.tcl flow/clock_balance.tcl flow/clock_buffer.tcl flow/extract.tcl \
  flow/stage_report.tcl flow/tree_constraints.tcl $(STAGE_SETTINGS) $(TIMING_INPUTS)
KEY_eco := flow/eco.tcl flow/clock_late.tcl flow/clock_buffer.tcl flow/post_route.tcl flow/repeaters.tcl flow/extract.tcl flow/stage_report.tcl flow/tree_constraints.tcl $(STAGE_SETTINGS) $(TIMING_INPUTS)
KEY_final := flow/final.tcl
KEY_gds := flow/gds.sh flow/gds.py

$(FLOW)/keys/%.key: FORCE
	@mkdir -p $(@D) $(FLOW)/logs $(FLOW)/reports
	@{ echo "$(RTL_DIR) $(THREADS)"; sha256sum $(KEY_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SRAM views
$(FLOW)/views/done: $(FLOW)/keys/views.key
	flow/sram_views.sh $(FLOW)/views
	touch $@

# synthesis
# ORFS decides by file dates, so its work folder is cleared whenever our key changes.
$(FLOW)/synth.v: $(FLOW)/keys/synth.key $(FLOW)/views/done
	rm -rf $(FLOW)/orfs
	$(STAGE_TIME) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW)/orfs \
	  RTL_DIR=$(RTL_DIR) NUM_CORES=$(THREADS) YOSYS_MAX_THREADS=$(THREADS) \
	  $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW)/logs/synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -E "cells$$|Chip area" $(FLOW)/orfs/reports/sky130hd/screechowl_tdf/base/synth_stat.txt

# OpenROAD stages, each reading the previous one's database
define stage
$(FLOW)/$(1).odb: $(FLOW)/keys/$(1).key $(2)
	$(STAGE_TIME) $(OPENROAD) flow/$(1).tcl > $(FLOW)/logs/$(1).log 2>&1 || { tail -20 $(FLOW)/logs/$(1).log; exit 1; }
endef

$(eval $(call stage,floorplan,$(FLOW)/synth.v))
$(eval $(call stage,macros,$(FLOW)/floorplan.odb))
$(eval $(call stage,pins,$(FLOW)/macros.odb))
$(eval $(call stage,grid,$(FLOW)/pins.odb))
$(eval $(call stage,taps,$(FLOW)/grid.odb))
$(eval $(call stage,scan,$(FLOW)/taps.odb))
$(eval $(call stage,global_place,$(FLOW)/scan.odb))
$(eval $(call stage,stitch,$(FLOW)/global_place.odb))
$(eval $(call stage,channels,$(FLOW)/stitch.odb))
$(eval $(call stage,repair,$(FLOW)/channels.odb))
$(eval $(call stage,detail_place,$(FLOW)/repair.odb))
$(eval $(call stage,cts,$(FLOW)/detail_place.odb))
$(eval $(call stage,global_route,$(FLOW)/cts.odb))
$(eval $(call stage,detail_route,$(FLOW)/global_route.odb))

$(eval $(call stage,eco,$(FLOW)/detail_route.odb))
$(eval $(call stage,final,$(FLOW)/eco.odb))

# GDS
$(FLOW)/final.gds: $(FLOW)/keys/gds.key $(FLOW)/final.odb
	$(STAGE_TIME) flow/gds.sh $(FLOW)/final.odb $@ > $(FLOW)/logs/gds.log 2>&1 || { tail -20 $(FLOW)/logs/gds.log; exit 1; }

# pictures
$(FLOW)/reports/%.png: $(FLOW)/%.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) IMAGE_DB=$< IMAGE_PNG=$@ \
	  $(OPENROAD) flow/image.tcl > $(FLOW)/logs/image_$*.log 2>&1

# overflowed gcells of the trial global route
$(FLOW)/reports/congestion.png: $(FLOW)/global_route.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) IMAGE_DB=$< IMAGE_PNG=$@ IMAGE_MARKERS="Global route" \
	  $(OPENROAD) flow/image.tcl > $(FLOW)/logs/image_congestion.log 2>&1

# floorplan targets on the placed database
check-floorplan: $(FLOW)/detail_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Each case damages a copy of the placed database, and the check must catch it.
FLOORPLAN_CASES := $(basename $(notdir $(wildcard tests/cases/floorplan_*.tcl)))
check-floorplan-cases: $(FLOW)/detail_place.odb
	@mkdir -p $(FLOW)/cases
	@for case in $(FLOORPLAN_CASES); do \
	  expected=$$(sed -n 's/^# expect: //p' tests/cases/$$case.tcl); \
	  CASE_DB=$(FLOW)/cases/$$case.odb $(OPENROAD) tests/cases/$$case.tcl > $(FLOW)/cases/$$case.log 2>&1 || exit 1; \
	  if CHECK_DB=$(FLOW)/cases/$$case.odb $(OPENROAD) scripts/check_floorplan.tcl >> $(FLOW)/cases/$$case.log 2>&1; then \
	    echo "$$case: check passed a damaged floorplan"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL  $$expected" $(FLOW)/cases/$$case.log; then \
	    echo "$$case: no FAIL for $$expected"; exit 1; \
	  fi; \
	  grep "^FAIL  $$expected" $(FLOW)/cases/$$case.log; \
	done

# the README's picture of the final database, 1,400 pixels wide in 128 colours
.PHONY: picture
picture: $(FLOW)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) IMAGE_DB=$< IMAGE_PNG=$(FLOW)/reports/routed.png \
	  IMAGE_WIDTH=1400 $(OPENROAD) flow/image.tcl > $(FLOW)/logs/image_routed.log 2>&1
	convert $(FLOW)/reports/routed.png -colors 128 PNG8:doc/images/routed.png

# the sign-off IR run's feed points at the strap ends, written from the grid (strap-ends), and the
# committed file compared with a fresh one (check-strap-ends)
.PHONY: strap-ends check-strap-ends
strap-ends: $(FLOW)/grid.odb
	STRAP_DB=$< STRAP_TOML=signoff/strap_ends.toml $(OPENROAD) scripts/strap_ends.tcl
check-strap-ends: $(FLOW)/grid.odb
	STRAP_DB=$< STRAP_TOML=$(FLOW)/strap_ends.toml $(OPENROAD) scripts/strap_ends.tcl
	cmp $(FLOW)/strap_ends.toml signoff/strap_ends.toml
