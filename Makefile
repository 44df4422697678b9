# Williton-RTR build

THREADS ?= 6
SIGNOFF ?= signoff
export THREADS

# Thread counts of the two levels' flows
# A stage repeats exactly only at a fixed thread count, and each stage's
# content stamp holds its count, so each level keeps the count that its
# recorded run was built at. THREADS sets the sign-off runs' jobs and the
# own checks.
SLICE_THREADS ?= 12
TOP_THREADS ?= 12

.PHONY: all model slice-place slice-placed-views slice-final top-synth top-place top-final handoff signoff \
  signoff-slice signoff-top bench bench-top bench-slice \
  mutants early early-slice early-top check-floorplan check-floorplan-case reset-xcheck \
  scan-shift formal own-checks own-checks-ci ci clean

all: top-final

# Murphi models, outside CI
model:
	$(MAKE) -C model

# Slice through placement, and its views from the placed database
# Later targets depend on these phony steps, never on the stage files, so
# that a parallel make runs each stage once.
slice-place:
	$(MAKE) -f flow/rtr_slice.mk place THREADS=$(SLICE_THREADS)

slice-placed-views: slice-place
	$(MAKE) -f flow/rtr_slice.mk placed_views THREADS=$(SLICE_THREADS)

# Slice to GDS, and its hand-off views from the routed database
slice-final:
	$(MAKE) -f flow/rtr_slice.mk final views THREADS=$(SLICE_THREADS)

# Top through synthesis on the placed slice's views, as CI runs it
top-synth: slice-placed-views
	$(MAKE) -f flow/rtr_top.mk synth RTR_TOP_SLICE_VIEWS=build/rtr_slice/placed THREADS=$(TOP_THREADS)

# Top through placement and to GDS, on the routed slice's views and GDS
top-place: slice-final
	$(MAKE) -f flow/rtr_top.mk place THREADS=$(TOP_THREADS)

top-final: slice-final
	$(MAKE) -f flow/rtr_top.mk final THREADS=$(TOP_THREADS)

# Hand-off views: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and the PHY's views
handoff: top-final
	$(MAKE) -f flow/rtr_top.mk handoff THREADS=$(TOP_THREADS)

# Every level to GDS, its whole sign-off and the own checks
# The slice's run goes first, into the folder where the top's levels check
# looks for it. A failing run does not stop the others.
signoff:
	$(MAKE) -k signoff-slice signoff-top own-checks

signoff-slice: slice-final
	$(SIGNOFF) run signoff/rtr_slice.toml -j $(THREADS)

signoff-top: top-final
	$(SIGNOFF) run signoff/rtr_top.toml -j $(THREADS)

# Bench on the RTL at both levels
bench: bench-top bench-slice

bench-top:
	$(SIGNOFF) run signoff/rtr_top.toml --only lock,design,bench,goals --out build/signoff/rtr_top.bench -j 3

bench-slice:
	$(SIGNOFF) run signoff/rtr_slice.toml --only lock,design,bench --out build/signoff/rtr_slice.bench -j 3

# Mutants of the RTL under the top bench
mutants:
	$(SIGNOFF) run signoff/rtr_top.toml --only mutants --out build/signoff/rtr_top.mutants -j 6

# Constraints and taps before routing
early: early-slice early-top

early-slice: slice-place
	$(SIGNOFF) run signoff/rtr_slice.toml --early build/rtr_slice/3_place.odb --out build/signoff/rtr_slice.early -j 3

early-top: top-synth
	$(SIGNOFF) run signoff/rtr_top.toml --early build/rtr_top/1_synth.v -D slice_views=build/rtr_slice/placed --out build/signoff/rtr_top.early -j 3

# Floorplan and scan rules on the placed slice, and their bad input
check-floorplan: slice-place
	env BLOCK=rtr_slice BUILD_DIR=build/rtr_slice THREADS=1 openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-case: slice-place
	mkdir -p build/cases
	openroad -no_init -exit tests/cases/check_floorplan_bad.tcl > build/cases/check_floorplan_bad_db.log 2>&1
	scripts/expect_failure.sh check_floorplan_bad "FAIL macro_pins_inward" \
	  env CHECK_DB=build/rtr_slice/check_floorplan_bad.odb BLOCK=rtr_slice BUILD_DIR=build/rtr_slice THREADS=1 \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Own checks beside the sign-off command
reset-xcheck:
	$(MAKE) -f flow/own_checks.mk reset-xcheck

scan-shift:
	$(MAKE) -f flow/own_checks.mk scan-shift

# SLVT share, utilization, channels, PHY halo and flat timing, each with its bad input
own-checks: slice-final top-final
	$(MAKE) -k -f flow/own_checks.mk own-checks

# Own checks that need no routed database, on the placed slice
own-checks-ci: slice-place
	$(MAKE) -f flow/own_checks.mk slvt-share-slice utilization-slice slvt-share-case utilization-slice-case

# Equivalence proofs of the two surviving control mutants, with a bad mutant each
formal:
	bash formal/run.sh

# Continuous integration
ci:
	$(SIGNOFF) lock
	$(MAKE) -j 5 bench mutants early check-floorplan check-floorplan-case reset-xcheck own-checks-ci formal

clean:
	rm -rf build/*
