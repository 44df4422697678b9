# Top flow stages

THREADS ?= 3
RTR_TOP_BUILD ?= build/rtr_top
RTR_TOP_SLICE_VIEWS ?= build/rtr_slice
RTR_TOP_SLICE_GDS ?= build/rtr_slice/6_final.gds

# The slice is a hardened block, so its own top module stays out of the top's
# synthesis and enters from its views, like the PHY.
RTR_TOP_RTL := rtl/rtr_pkg.sv \
  $(filter-out rtl/rtr_pkg.sv rtl/rtr_slice.sv,$(sort $(wildcard rtl/*.sv))) \
  macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv
RTR_TOP_ENV := BLOCK=rtr_top BUILD_DIR=$(RTR_TOP_BUILD) THREADS=$(THREADS) \
  SLICE_VIEWS=$(RTR_TOP_SLICE_VIEWS) SLICE_GDS=$(RTR_TOP_SLICE_GDS) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen

# Stage inputs
RTR_TOP_VIEWS := views/rtr_phy.lef views/rtr_phy_ss.lib views/rtr_phy_tt.lib views/rtr_phy_ff.lib \
  $(RTR_TOP_SLICE_VIEWS)/rtr_slice.lef $(RTR_TOP_SLICE_VIEWS)/rtr_slice_ss.lib \
  $(RTR_TOP_SLICE_VIEWS)/rtr_slice_tt.lib $(RTR_TOP_SLICE_VIEWS)/rtr_slice_ff.lib
RTR_TOP_SETUP := flow/common/kit.tcl flow/rtr_top/setup.tcl flow/rtr_top/views.tcl
RTR_TOP_1_synth_IN := $(RTR_TOP_RTL) $(RTR_TOP_SETUP) flow/common/synth.tcl flow/rtr_top/synth.tcl \
  views/rtr_phy_ss.lib $(RTR_TOP_SLICE_VIEWS)/rtr_slice_ss.lib
RTR_TOP_2_floorplan_IN := $(RTR_TOP_BUILD)/1_synth.v $(RTR_TOP_SETUP) $(RTR_TOP_VIEWS) \
  flow/common/setup.tcl flow/common/scan.tcl flow/rtr_top/floorplan.tcl \
  constraints/rtr_top.func.sdc
RTR_TOP_3_place_IN := $(RTR_TOP_BUILD)/2_floorplan.odb $(RTR_TOP_SETUP) $(RTR_TOP_VIEWS) \
  flow/common/setup.tcl flow/common/scan.tcl flow/common/report.tcl \
  flow/rtr_top/place.tcl constraints/rtr_top.func.sdc
RTR_TOP_4_cts_IN := $(RTR_TOP_BUILD)/3_place.odb $(RTR_TOP_SETUP) $(RTR_TOP_VIEWS) \
  flow/common/setup.tcl flow/common/report.tcl flow/common/cts.tcl \
  flow/rtr_top/clock.tcl constraints/rtr_top.func.sdc
RTR_TOP_5_1_grt_IN := $(RTR_TOP_BUILD)/4_cts.odb $(RTR_TOP_SETUP) $(RTR_TOP_VIEWS) \
  flow/common/setup.tcl flow/common/report.tcl flow/common/route.tcl \
  flow/rtr_top/clock.tcl constraints/rtr_top.func.sdc
RTR_TOP_5_2_route_IN := $(RTR_TOP_BUILD)/5_1_grt.odb $(RTR_TOP_SETUP) $(RTR_TOP_VIEWS) \
  flow/common/setup.tcl flow/common/report.tcl flow/common/detail_route.tcl \
  flow/rtr_top/clock.tcl constraints/rtr_top.func.sdc
RTR_TOP_5_3_eco_IN := $(RTR_TOP_BUILD)/5_route.odb $(RTR_TOP_SETUP) $(RTR_TOP_VIEWS) \
  flow/common/setup.tcl flow/common/report.tcl flow/common/eco.tcl \
  flow/rtr_top/clock.tcl flow/rtr_top/eco.tcl constraints/rtr_top.func.sdc
RTR_TOP_6_final_IN := $(RTR_TOP_BUILD)/5_3_eco.odb $(RTR_TOP_SETUP) $(RTR_TOP_VIEWS) \
  flow/common/setup.tcl flow/common/report.tcl flow/common/final.tcl \
  flow/common/stream.py constraints/rtr_top.func.sdc $(RTR_TOP_SLICE_GDS)

# Content stamps
# A stamp holds the hashes of a stage's inputs, the tool version and the
# thread count, and is rewritten only when they change, so a stage reruns
# when an input's content changes and not for a newer date alone.
$(RTR_TOP_BUILD)/1_synth.sha: RTR_TOP_TOOL = yosys -V
$(RTR_TOP_BUILD)/2_floorplan.sha $(RTR_TOP_BUILD)/3_place.sha $(RTR_TOP_BUILD)/4_cts.sha \
  $(RTR_TOP_BUILD)/5_1_grt.sha $(RTR_TOP_BUILD)/5_2_route.sha \
  $(RTR_TOP_BUILD)/5_3_eco.sha: RTR_TOP_TOOL = openroad -version
$(RTR_TOP_BUILD)/6_final.sha: RTR_TOP_TOOL = openroad -version && klayout -v
$(RTR_TOP_BUILD)/1_synth.sha: rtr_top_force
$(RTR_TOP_BUILD)/2_floorplan.sha: $(RTR_TOP_BUILD)/1_synth.v rtr_top_force
$(RTR_TOP_BUILD)/3_place.sha: $(RTR_TOP_BUILD)/2_floorplan.odb rtr_top_force
$(RTR_TOP_BUILD)/4_cts.sha: $(RTR_TOP_BUILD)/3_place.odb rtr_top_force
$(RTR_TOP_BUILD)/5_1_grt.sha: $(RTR_TOP_BUILD)/4_cts.odb rtr_top_force
$(RTR_TOP_BUILD)/5_2_route.sha: $(RTR_TOP_BUILD)/5_1_grt.odb rtr_top_force
$(RTR_TOP_BUILD)/5_3_eco.sha: $(RTR_TOP_BUILD)/5_route.odb rtr_top_force
$(RTR_TOP_BUILD)/6_final.sha: $(RTR_TOP_BUILD)/5_3_eco.odb rtr_top_force
$(RTR_TOP_BUILD)/%.sha:
	@mkdir -p $(@D)
	@{ sha256sum $(RTR_TOP_$*_IN) && $(RTR_TOP_TOOL) 2>&1 | tail -1 && echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "rtr_top: $* inputs changed"; fi

# Run a stage into its log
# On failure the stage's output is removed, so that the next run repeats it.
define rtr_top_run
	@echo "rtr_top: $(1), log in $(RTR_TOP_BUILD)/$(1).log"
	@rm -f $(2)
	@env $(RTR_TOP_ENV) $(3) > $(RTR_TOP_BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(floorplan|scan|cts|route|eco|final|report|handoff): ' $(RTR_TOP_BUILD)/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -20 $(RTR_TOP_BUILD)/$(1).log; rm -f $(2); exit $$status; fi
endef

# Stages
$(RTR_TOP_BUILD)/1_synth.v: $(RTR_TOP_BUILD)/1_synth.sha
	$(call rtr_top_run,1_synth,$@,RTL_FILES="$(RTR_TOP_RTL)" yosys -c flow/rtr_top/synth.tcl)
	@grep -E 'cells$$|Chip area' $(RTR_TOP_BUILD)/1_synth.stat

$(RTR_TOP_BUILD)/2_floorplan.odb: $(RTR_TOP_BUILD)/2_floorplan.sha
	$(call rtr_top_run,2_floorplan,$@,openroad -no_init -threads $(THREADS) -exit flow/rtr_top/floorplan.tcl)

$(RTR_TOP_BUILD)/3_place.odb: $(RTR_TOP_BUILD)/3_place.sha
	$(call rtr_top_run,3_place,$@,openroad -no_init -threads $(THREADS) -exit flow/rtr_top/place.tcl)

$(RTR_TOP_BUILD)/4_cts.odb: $(RTR_TOP_BUILD)/4_cts.sha
	$(call rtr_top_run,4_cts,$@,openroad -no_init -threads $(THREADS) -exit flow/common/cts.tcl)

# Global routing that leaves overflow stops ahead of detailed routing, and
# keeps its database as 5_1_grt_overflow.odb with the reports.
$(RTR_TOP_BUILD)/5_1_grt.odb: $(RTR_TOP_BUILD)/5_1_grt.sha
	$(call rtr_top_run,5_1_grt,$@,openroad -no_init -threads $(THREADS) -exit flow/common/route.tcl)

$(RTR_TOP_BUILD)/5_route.odb: $(RTR_TOP_BUILD)/5_2_route.sha
	$(call rtr_top_run,5_2_route,$@,openroad -no_init -threads $(THREADS) -exit flow/common/detail_route.tcl)

# Setup and hold repair on the extracted route, and the changed nets routed again
$(RTR_TOP_BUILD)/5_3_eco.odb: $(RTR_TOP_BUILD)/5_3_eco.sha
	$(call rtr_top_run,5_3_eco,$@,openroad -no_init -threads $(THREADS) -exit flow/common/eco.tcl)

# The GDS is written with the database, so both go when the stage fails.
$(RTR_TOP_BUILD)/6_final.odb: $(RTR_TOP_BUILD)/6_final.sha
	$(call rtr_top_run,6_final,$@ $(RTR_TOP_BUILD)/6_final.gds,openroad -no_init -threads $(THREADS) -exit flow/common/final.tcl)

# Hand-off views of both levels, one session a corner for the top's own
# The top's abstract, timing models, netlist and SPEF are written from the
# routed database; the GDS, SDC, the slice's and the PHY's views are copied.
RTR_TOP_HANDOFF := $(RTR_TOP_BUILD)/handoff
$(RTR_TOP_HANDOFF)/done: $(RTR_TOP_BUILD)/6_final.odb flow/rtr_top/handoff.tcl
	@mkdir -p $(RTR_TOP_HANDOFF)
	@rm -f $@
	$(call rtr_top_run,7_handoff_ss,$(RTR_TOP_HANDOFF)/rtr_top_ss.lib,CORNER=ss HANDOFF_DB=$< HANDOFF_DIR=$(RTR_TOP_HANDOFF) openroad -no_init -exit flow/rtr_top/handoff.tcl)
	$(call rtr_top_run,7_handoff_tt,$(RTR_TOP_HANDOFF)/rtr_top_tt.lib,CORNER=tt HANDOFF_DB=$< HANDOFF_DIR=$(RTR_TOP_HANDOFF) openroad -no_init -exit flow/rtr_top/handoff.tcl)
	$(call rtr_top_run,7_handoff_ff,$(RTR_TOP_HANDOFF)/rtr_top_ff.lib,CORNER=ff HANDOFF_DB=$< HANDOFF_DIR=$(RTR_TOP_HANDOFF) openroad -no_init -exit flow/rtr_top/handoff.tcl)
	cp $(RTR_TOP_BUILD)/6_final.gds $(RTR_TOP_HANDOFF)/rtr_top.gds
	cp constraints/rtr_top.func.sdc constraints/rtr_top.shift.sdc $(RTR_TOP_HANDOFF)/
	cp views/rtr_phy.lef views/rtr_phy_ss.lib views/rtr_phy_tt.lib views/rtr_phy_ff.lib $(RTR_TOP_HANDOFF)/
	cp $(RTR_TOP_SLICE_VIEWS)/rtr_slice.lef $(RTR_TOP_SLICE_VIEWS)/rtr_slice_*.lib $(RTR_TOP_SLICE_VIEWS)/rtr_slice_*.spef \
	  $(RTR_TOP_HANDOFF)/
	cp $(RTR_TOP_SLICE_GDS) $(RTR_TOP_HANDOFF)/rtr_slice.gds
	cp $(dir $(RTR_TOP_SLICE_GDS))6_final.v $(RTR_TOP_HANDOFF)/rtr_slice.v
	@touch $@

rtr_top_handoff: $(RTR_TOP_HANDOFF)/done

# Floorplan and scan rules on the placed top
rtr_top_check_floorplan: $(RTR_TOP_BUILD)/3_place.odb
	env $(RTR_TOP_ENV) FLOORPLAN_DB=$(RTR_TOP_BUILD)/3_place.odb \
	  openroad -no_init -exit scripts/check_floorplan_top.tcl

# Placed layout picture for the run records, reduced to 16 colours
RTR_TOP_PICTURE ?= runs/rtr_top_place.png
rtr_top_picture: $(RTR_TOP_BUILD)/3_place.odb
	env $(RTR_TOP_ENV) openroad -no_init -exit flow/rtr_top/picture.tcl
	convert $(RTR_TOP_BUILD)/3_place_cells.png -colors 16 $(RTR_TOP_PICTURE)

rtr_top_synth: $(RTR_TOP_BUILD)/1_synth.v
rtr_top_floorplan: $(RTR_TOP_BUILD)/2_floorplan.odb
rtr_top_place: $(RTR_TOP_BUILD)/3_place.odb
rtr_top_cts: $(RTR_TOP_BUILD)/4_cts.odb
rtr_top_grt: $(RTR_TOP_BUILD)/5_1_grt.odb
rtr_top_route: $(RTR_TOP_BUILD)/5_route.odb
rtr_top_eco: $(RTR_TOP_BUILD)/5_3_eco.odb
rtr_top_final: $(RTR_TOP_BUILD)/6_final.odb

rtr_top_clean:
	rm -rf $(RTR_TOP_BUILD)

rtr_top_force:

.PHONY: rtr_top_handoff rtr_top_synth rtr_top_floorplan rtr_top_place rtr_top_cts rtr_top_grt rtr_top_route rtr_top_eco rtr_top_final \
  rtr_top_check_floorplan \
  rtr_top_picture rtr_top_clean rtr_top_force

# Short names when this file is run on its own
ifeq ($(words $(MAKEFILE_LIST)),1)
synth: rtr_top_synth
floorplan: rtr_top_floorplan
place: rtr_top_place
cts: rtr_top_cts
route: rtr_top_route
final: rtr_top_final
handoff: rtr_top_handoff
check_floorplan: rtr_top_check_floorplan
clean: rtr_top_clean
.PHONY: synth floorplan place cts route final handoff check_floorplan clean
endif
