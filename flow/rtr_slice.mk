# Slice flow stages

THREADS ?= 6
RTR_SLICE_BUILD := build/rtr_slice
RTR_SLICE_RTL := rtl/rtr_pkg.sv rtl/rtr_clock_gate.sv rtl/rtr_sram_128x64.sv \
  rtl/crc32_flit.sv rtl/link_control.sv rtl/link_rx.sv rtl/link_tx.sv \
  rtl/route_config.sv rtl/route_compute.sv rtl/input_buffer.sv rtl/vc_select.sv \
  rtl/rtr_slice.sv
RTR_SLICE_ENV := BLOCK=rtr_slice BUILD_DIR=$(RTR_SLICE_BUILD) THREADS=$(THREADS) \
  TMPDIR=/tmp QT_QPA_PLATFORM=offscreen

# Stage inputs
RTR_SLICE_SETUP := flow/common/kit.tcl flow/rtr_slice/setup.tcl
RTR_SLICE_1_synth_IN := $(RTR_SLICE_RTL) $(RTR_SLICE_SETUP) flow/common/synth.tcl
RTR_SLICE_2_floorplan_IN := $(RTR_SLICE_BUILD)/1_synth.v $(RTR_SLICE_SETUP) \
  flow/common/setup.tcl flow/common/scan.tcl flow/rtr_slice/floorplan.tcl \
  constraints/rtr_slice.func.sdc
RTR_SLICE_3_place_IN := $(RTR_SLICE_BUILD)/2_floorplan.odb $(RTR_SLICE_SETUP) \
  flow/common/setup.tcl flow/common/scan.tcl flow/common/report.tcl \
  flow/common/place.tcl constraints/rtr_slice.func.sdc
RTR_SLICE_4_cts_IN := $(RTR_SLICE_BUILD)/3_place.odb $(RTR_SLICE_SETUP) \
  flow/common/setup.tcl flow/common/report.tcl flow/common/cts.tcl \
  flow/rtr_slice/clock.tcl constraints/rtr_slice.func.sdc
RTR_SLICE_5_1_grt_IN := $(RTR_SLICE_BUILD)/4_cts.odb $(RTR_SLICE_SETUP) \
  flow/common/setup.tcl flow/common/report.tcl flow/common/route.tcl \
  flow/rtr_slice/clock.tcl constraints/rtr_slice.func.sdc
RTR_SLICE_5_2_route_IN := $(RTR_SLICE_BUILD)/5_1_grt.odb $(RTR_SLICE_SETUP) \
  flow/common/setup.tcl flow/common/report.tcl flow/common/detail_route.tcl \
  constraints/rtr_slice.func.sdc
RTR_SLICE_5_3_eco_IN := $(RTR_SLICE_BUILD)/5_route.odb $(RTR_SLICE_SETUP) \
  flow/common/setup.tcl flow/common/report.tcl flow/common/eco.tcl \
  flow/rtr_slice/clock.tcl constraints/rtr_slice.func.sdc
RTR_SLICE_6_final_IN := $(RTR_SLICE_BUILD)/5_3_eco.odb $(RTR_SLICE_SETUP) \
  flow/common/setup.tcl flow/common/report.tcl flow/common/final.tcl \
  flow/common/stream.py constraints/rtr_slice.func.sdc
RTR_SLICE_7_views_IN := $(RTR_SLICE_BUILD)/6_final.odb $(RTR_SLICE_SETUP) \
  flow/rtr_slice/views.tcl constraints/rtr_slice.func.sdc
RTR_SLICE_placed_views_IN := $(RTR_SLICE_BUILD)/3_place.odb $(RTR_SLICE_SETUP) \
  flow/rtr_slice/views.tcl constraints/rtr_slice.func.sdc

# Content stamps
# A stamp holds the hashes of a stage's inputs, the tool version and the
# thread count, and is rewritten only when they change. Stages depend on
# stamps, so a stage reruns when an input's content changes, never for a
# newer date alone.
$(RTR_SLICE_BUILD)/1_synth.sha: RTR_SLICE_TOOL = yosys -V
$(RTR_SLICE_BUILD)/2_floorplan.sha $(RTR_SLICE_BUILD)/3_place.sha $(RTR_SLICE_BUILD)/4_cts.sha \
  $(RTR_SLICE_BUILD)/5_1_grt.sha $(RTR_SLICE_BUILD)/5_2_route.sha \
  $(RTR_SLICE_BUILD)/5_3_eco.sha $(RTR_SLICE_BUILD)/7_views.sha \
  $(RTR_SLICE_BUILD)/placed_views.sha: RTR_SLICE_TOOL = openroad -version
$(RTR_SLICE_BUILD)/6_final.sha: RTR_SLICE_TOOL = openroad -version && klayout -v
$(RTR_SLICE_BUILD)/1_synth.sha: rtr_slice_force
$(RTR_SLICE_BUILD)/2_floorplan.sha: $(RTR_SLICE_BUILD)/1_synth.v rtr_slice_force
$(RTR_SLICE_BUILD)/3_place.sha: $(RTR_SLICE_BUILD)/2_floorplan.odb rtr_slice_force
$(RTR_SLICE_BUILD)/4_cts.sha: $(RTR_SLICE_BUILD)/3_place.odb rtr_slice_force
$(RTR_SLICE_BUILD)/5_1_grt.sha: $(RTR_SLICE_BUILD)/4_cts.odb rtr_slice_force
$(RTR_SLICE_BUILD)/5_2_route.sha: $(RTR_SLICE_BUILD)/5_1_grt.odb rtr_slice_force
$(RTR_SLICE_BUILD)/5_3_eco.sha: $(RTR_SLICE_BUILD)/5_route.odb rtr_slice_force
$(RTR_SLICE_BUILD)/6_final.sha: $(RTR_SLICE_BUILD)/5_3_eco.odb rtr_slice_force
$(RTR_SLICE_BUILD)/7_views.sha: $(RTR_SLICE_BUILD)/6_final.odb rtr_slice_force
$(RTR_SLICE_BUILD)/placed_views.sha: $(RTR_SLICE_BUILD)/3_place.odb rtr_slice_force
$(RTR_SLICE_BUILD)/%.sha:
	@mkdir -p $(@D)
	@{ sha256sum $(RTR_SLICE_$*_IN) && $(RTR_SLICE_TOOL) 2>&1 | tail -1 && echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "rtr_slice: $* inputs changed"; fi

# Run a stage into its log
# On failure the stage's output is removed, so that the next run repeats it.
define rtr_slice_run
	@echo "rtr_slice: $(1), log in $(RTR_SLICE_BUILD)/$(1).log"
	@rm -f $(2)
	@env $(RTR_SLICE_ENV) $(3) > $(RTR_SLICE_BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(floorplan|scan|cts|route|eco|final|report|views): ' $(RTR_SLICE_BUILD)/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -20 $(RTR_SLICE_BUILD)/$(1).log; rm -f $(2); exit $$status; fi
endef

# Stages
$(RTR_SLICE_BUILD)/1_synth.v: $(RTR_SLICE_BUILD)/1_synth.sha
	$(call rtr_slice_run,1_synth,$@,RTL_FILES="$(RTR_SLICE_RTL)" yosys -c flow/common/synth.tcl)
	@grep -E 'cells$$|Chip area' $(RTR_SLICE_BUILD)/1_synth.stat

$(RTR_SLICE_BUILD)/2_floorplan.odb: $(RTR_SLICE_BUILD)/2_floorplan.sha
	$(call rtr_slice_run,2_floorplan,$@,openroad -no_init -exit flow/rtr_slice/floorplan.tcl)

$(RTR_SLICE_BUILD)/3_place.odb: $(RTR_SLICE_BUILD)/3_place.sha
	$(call rtr_slice_run,3_place,$@,openroad -no_init -exit flow/common/place.tcl)

$(RTR_SLICE_BUILD)/4_cts.odb: $(RTR_SLICE_BUILD)/4_cts.sha
	$(call rtr_slice_run,4_cts,$@,openroad -no_init -exit flow/common/cts.tcl)

$(RTR_SLICE_BUILD)/5_1_grt.odb: $(RTR_SLICE_BUILD)/5_1_grt.sha
	$(call rtr_slice_run,5_1_grt,$@,openroad -no_init -exit flow/common/route.tcl)

$(RTR_SLICE_BUILD)/5_route.odb: $(RTR_SLICE_BUILD)/5_2_route.sha
	$(call rtr_slice_run,5_2_route,$@,openroad -no_init -exit flow/common/detail_route.tcl)

# Setup and hold repair on the extracted route, and the changed nets routed again
$(RTR_SLICE_BUILD)/5_3_eco.odb: $(RTR_SLICE_BUILD)/5_3_eco.sha
	$(call rtr_slice_run,5_3_eco,$@,openroad -no_init -exit flow/common/eco.tcl)

# The GDS is written with the database, so both go when the stage fails.
$(RTR_SLICE_BUILD)/6_final.odb: $(RTR_SLICE_BUILD)/6_final.sha
	$(call rtr_slice_run,6_final,$@ $(RTR_SLICE_BUILD)/6_final.gds,openroad -no_init -exit flow/common/final.tcl)

# Abstract and timing views for the top, one session a corner
# The hand-off views come from the routed slice. A set from the placed
# slice, in its own folder, lets the top start before the slice is routed.
RTR_SLICE_VIEWS = $(1)/rtr_slice.lef $(1)/rtr_slice_ss.lib $(1)/rtr_slice_tt.lib $(1)/rtr_slice_ff.lib
define rtr_slice_views
	@mkdir -p $(2)
	@rm -f $@ $(call RTR_SLICE_VIEWS,$(2))
	$(call rtr_slice_run,$(1)_ss,$(2)/rtr_slice_ss.lib $(2)/rtr_slice.lef,CORNER=ss VIEWS_DB=$(3) VIEWS_DIR=$(2) openroad -no_init -exit flow/rtr_slice/views.tcl)
	$(call rtr_slice_run,$(1)_tt,$(2)/rtr_slice_tt.lib,CORNER=tt VIEWS_DB=$(3) VIEWS_DIR=$(2) openroad -no_init -exit flow/rtr_slice/views.tcl)
	$(call rtr_slice_run,$(1)_ff,$(2)/rtr_slice_ff.lib,CORNER=ff VIEWS_DB=$(3) VIEWS_DIR=$(2) openroad -no_init -exit flow/rtr_slice/views.tcl)
	@touch $@
endef

$(RTR_SLICE_BUILD)/7_views.done: $(RTR_SLICE_BUILD)/7_views.sha
	$(call rtr_slice_views,7_views,$(RTR_SLICE_BUILD),$(RTR_SLICE_BUILD)/6_final.odb)

$(RTR_SLICE_BUILD)/placed/views.done: $(RTR_SLICE_BUILD)/placed_views.sha
	$(call rtr_slice_views,placed_views,$(RTR_SLICE_BUILD)/placed,$(RTR_SLICE_BUILD)/3_place.odb)

# Floorplan and scan rules on the placed slice
rtr_slice_check_floorplan: $(RTR_SLICE_BUILD)/3_place.odb
	env $(RTR_SLICE_ENV) openroad -no_init -exit scripts/check_floorplan.tcl

# Layout pictures for the run records, reduced to 16 colours
rtr_slice_picture: $(RTR_SLICE_BUILD)/3_place.odb
	convert $(RTR_SLICE_BUILD)/3_place.png -colors 16 runs/rtr_slice_place.png

rtr_slice_route_picture: $(RTR_SLICE_BUILD)/6_final.odb
	convert $(RTR_SLICE_BUILD)/6_final.png -colors 16 runs/rtr_slice_route.png

rtr_slice_synth: $(RTR_SLICE_BUILD)/1_synth.v
rtr_slice_floorplan: $(RTR_SLICE_BUILD)/2_floorplan.odb
rtr_slice_place: $(RTR_SLICE_BUILD)/3_place.odb
rtr_slice_cts: $(RTR_SLICE_BUILD)/4_cts.odb
rtr_slice_grt: $(RTR_SLICE_BUILD)/5_1_grt.odb
rtr_slice_route: $(RTR_SLICE_BUILD)/5_route.odb
rtr_slice_eco: $(RTR_SLICE_BUILD)/5_3_eco.odb
rtr_slice_final: $(RTR_SLICE_BUILD)/6_final.odb
rtr_slice_views: $(RTR_SLICE_BUILD)/7_views.done
rtr_slice_placed_views: $(RTR_SLICE_BUILD)/placed/views.done

rtr_slice_clean:
	rm -rf $(RTR_SLICE_BUILD)

rtr_slice_force:

.PHONY: rtr_slice_synth rtr_slice_floorplan rtr_slice_place rtr_slice_cts rtr_slice_grt rtr_slice_route rtr_slice_eco rtr_slice_final \
  rtr_slice_views rtr_slice_placed_views rtr_slice_check_floorplan rtr_slice_picture rtr_slice_route_picture \
  rtr_slice_clean rtr_slice_force

# Short names when this file is run on its own
ifeq ($(words $(MAKEFILE_LIST)),1)
synth: rtr_slice_synth
floorplan: rtr_slice_floorplan
place: rtr_slice_place
cts: rtr_slice_cts
route: rtr_slice_route
final: rtr_slice_final
views: rtr_slice_views
placed_views: rtr_slice_placed_views
check_floorplan: rtr_slice_check_floorplan
clean: rtr_slice_clean
.PHONY: synth floorplan place cts route final views placed_views check_floorplan clean
endif
