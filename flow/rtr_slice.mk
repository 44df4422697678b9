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
RTR_SLICE_4_views_IN := $(RTR_SLICE_BUILD)/3_place.odb $(RTR_SLICE_SETUP) \
  flow/rtr_slice/views.tcl constraints/rtr_slice.func.sdc

# Content stamps
# A stamp holds the hashes of a stage's inputs, the tool version and the
# thread count, and is rewritten only when they change. Stages depend on
# stamps, so a stage reruns when an input's content changes, never for a
# newer date alone.
$(RTR_SLICE_BUILD)/1_synth.sha: RTR_SLICE_TOOL = yosys -V
$(RTR_SLICE_BUILD)/2_floorplan.sha $(RTR_SLICE_BUILD)/3_place.sha $(RTR_SLICE_BUILD)/4_views.sha: RTR_SLICE_TOOL = openroad -version
$(RTR_SLICE_BUILD)/1_synth.sha: rtr_slice_force
$(RTR_SLICE_BUILD)/2_floorplan.sha: $(RTR_SLICE_BUILD)/1_synth.v rtr_slice_force
$(RTR_SLICE_BUILD)/3_place.sha: $(RTR_SLICE_BUILD)/2_floorplan.odb rtr_slice_force
$(RTR_SLICE_BUILD)/4_views.sha: $(RTR_SLICE_BUILD)/3_place.odb rtr_slice_force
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
	  grep -E '^(floorplan|scan|report|views): ' $(RTR_SLICE_BUILD)/$(1).log; \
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

# Abstract and timing views for the top, one session a corner
RTR_SLICE_VIEWS := $(RTR_SLICE_BUILD)/rtr_slice.lef $(RTR_SLICE_BUILD)/rtr_slice_ss.lib \
  $(RTR_SLICE_BUILD)/rtr_slice_tt.lib $(RTR_SLICE_BUILD)/rtr_slice_ff.lib
$(RTR_SLICE_BUILD)/4_views.done: $(RTR_SLICE_BUILD)/4_views.sha
	@rm -f $@ $(RTR_SLICE_VIEWS)
	$(call rtr_slice_run,4_views_ss,$(RTR_SLICE_BUILD)/rtr_slice_ss.lib $(RTR_SLICE_BUILD)/rtr_slice.lef,CORNER=ss openroad -no_init -exit flow/rtr_slice/views.tcl)
	$(call rtr_slice_run,4_views_tt,$(RTR_SLICE_BUILD)/rtr_slice_tt.lib,CORNER=tt openroad -no_init -exit flow/rtr_slice/views.tcl)
	$(call rtr_slice_run,4_views_ff,$(RTR_SLICE_BUILD)/rtr_slice_ff.lib,CORNER=ff openroad -no_init -exit flow/rtr_slice/views.tcl)
	@touch $@

# Floorplan and scan rules on the placed slice
rtr_slice_check_floorplan: $(RTR_SLICE_BUILD)/3_place.odb
	env $(RTR_SLICE_ENV) openroad -no_init -exit scripts/check_floorplan.tcl

# Placed layout picture for the run records, reduced to 16 colours
rtr_slice_picture: $(RTR_SLICE_BUILD)/3_place.odb
	convert $(RTR_SLICE_BUILD)/3_place.png -colors 16 runs/rtr_slice_place.png

rtr_slice_synth: $(RTR_SLICE_BUILD)/1_synth.v
rtr_slice_floorplan: $(RTR_SLICE_BUILD)/2_floorplan.odb
rtr_slice_place: $(RTR_SLICE_BUILD)/3_place.odb
rtr_slice_views: $(RTR_SLICE_BUILD)/4_views.done

rtr_slice_clean:
	rm -rf $(RTR_SLICE_BUILD)

rtr_slice_force:

.PHONY: rtr_slice_synth rtr_slice_floorplan rtr_slice_place rtr_slice_views rtr_slice_check_floorplan \
  rtr_slice_picture rtr_slice_clean rtr_slice_force

# Short names when this file is run on its own
ifeq ($(words $(MAKEFILE_LIST)),1)
synth: rtr_slice_synth
floorplan: rtr_slice_floorplan
place: rtr_slice_place
views: rtr_slice_views
check_floorplan: rtr_slice_check_floorplan
clean: rtr_slice_clean
.PHONY: synth floorplan place views check_floorplan clean
endif
