include flow/partitions.mk
include flow/top.mk
-include flow/ci.mk

PYTHON ?= python3

.PHONY: all cases model-test bench place xcheck xcheck-fault

all: place

place: place-cluster place-hub place-top

# TEST VECTORS
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# BENCH ON RTL
bench:
	signoff run signoff/sic_top.toml --only lock,design,bench --out build/signoff/bench

# OWN CHECKS
# Four-state run after reset; xcheck-fault must fail on a copy whose sequencer lost its resets.
xcheck:
	scripts/xcheck.sh build/xcheck rtl

xcheck-fault:
	rm -rf build/xcheck_fault && mkdir -p build/xcheck_fault && cp -r rtl build/xcheck_fault/rtl
	sed -i "s/if (!rst_n)/if (1'b0)/" build/xcheck_fault/rtl/sic_sequencer.sv
	! scripts/xcheck.sh build/xcheck_fault build/xcheck_fault/rtl

# SIGN-OFF
# make signoff rebuilds every level to GDS and runs the sign-off command on each,
# partitions first, then the own checks. A failing level does not stop the others.
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-cluster signoff-hub signoff-top flat-timing handoff

signoff:
	status=0; \
	$(MAKE) final-cluster final-hub || status=1; \
	$(MAKE) abstract-cluster abstract-hub || status=1; \
	$(MAKE) final-top || status=1; \
	$(MAKE) -k signoff-cluster signoff-hub || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k flat-timing scan-sim-sic_cluster scan-sim-sic_hub scan-sim-top xcheck check-top-routed || status=1; \
	exit $$status

signoff-cluster: final-cluster
	signoff run signoff/sic_cluster.toml -j $(SIGNOFF_JOBS)

signoff-hub: final-hub
	signoff run signoff/sic_hub.toml -j $(SIGNOFF_JOBS)

signoff-top: final-top
	signoff run signoff/sic_top.toml -j $(SIGNOFF_JOBS)

# FLAT TIMING
# Both levels with their own extracted parasitics, setup at SS and hold at FF.
flat-timing:
	mkdir -p build/flat
	status=0; \
	for corner in SS FF; do \
	  FLAT_CORNER=$$corner FLAT_OUT=build/signoff FLAT_REPORT=build/flat/$$corner.rpt \
	    PLATFORM_DIR=$(ASAP7_DIR) sta -no_splash -exit scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status
