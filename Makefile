# Williton-RTR build

THREADS ?= 6
SIGNOFF ?= signoff
export THREADS

.PHONY: all model slice-place top-place bench ci early check-floorplan signoff clean

all: slice-place top-place

# Murphi models, outside CI
model:
	$(MAKE) -C model

# Slice through placement
slice-place:
	$(MAKE) -f flow/rtr_slice.mk place

# Top through placement
top-place:
	$(MAKE) -f flow/rtr_top.mk place

# Bench on the RTL at both levels
bench:
	$(SIGNOFF) run signoff/rtr_top.toml --only lock,design,bench --out build/signoff/rtr_top.bench
	$(SIGNOFF) run signoff/rtr_slice.toml --only lock,design,bench --out build/signoff/rtr_slice.bench

clean:
	rm -rf build/*
