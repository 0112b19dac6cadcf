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
# then the own checks and the hand-off views. The partitions are built side by
# side, and their sign-off runs and scan shift simulations go beside the top's
# build. A failing level does not stop the others. Thread counts are fixed per
# level, so that a run repeats. The top's views that sign-off compares with
# views/ are made before its run. The own checks that read only the databases
# run beside the top's sign-off, while flat timing and the rest of the hand-off
# read the runs' parasitics and come after it. The top's sign-off, whose DRC took
# about two hours at 8 cores in runs route14 and route15, has 11 cores; the checks
# beside it take the rest for their first quarter hour.
SIGNOFF_JOBS ?= 11
SIGNOFF_FLAGS ?=
CLUSTER_THREADS ?= 6
HUB_THREADS ?= 8
TOP_THREADS ?= 12
PARTITION_SIGNOFF_JOBS ?= 2

.PHONY: signoff signoff-cluster signoff-hub signoff-top flat-timing handoff

signoff:
	status=0; \
	$(MAKE) final-cluster abstract-cluster OPENROAD_THREADS=$(CLUSTER_THREADS) & cluster=$$!; \
	$(MAKE) final-hub abstract-hub OPENROAD_THREADS=$(HUB_THREADS) & hub=$$!; \
	wait $$cluster || status=1; wait $$hub || status=1; \
	$(MAKE) final-top OPENROAD_THREADS=$(TOP_THREADS) & top=$$!; \
	$(MAKE) -k -j 2 signoff-cluster signoff-hub scan-sim-sic_cluster scan-sim-sic_hub \
	  SIGNOFF_JOBS=$(PARTITION_SIGNOFF_JOBS) || status=1; \
	wait $$top || status=1; \
	$(MAKE) views-top OPENROAD_THREADS=$(TOP_THREADS) || status=1; \
	$(MAKE) -k scan-sim-top xcheck check-top-routed & checks=$$!; \
	$(MAKE) signoff-top || status=1; \
	wait $$checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) handoff OPENROAD_THREADS=$(TOP_THREADS) || status=1; \
	exit $$status

signoff-cluster: final-cluster
	signoff run signoff/sic_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-hub: final-hub
	signoff run signoff/sic_hub.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: final-top
	signoff run signoff/sic_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# FLAT TIMING
# Both levels with their own extracted parasitics, on the top's handed-over SDC (make views-top),
# setup and hold at SS and hold at FF.
flat-timing:
	mkdir -p build/flat
	status=0; \
	for corner in SS FF; do \
	  FLAT_CORNER=$$corner FLAT_OUT=build/signoff FLAT_SDC=build/handoff/sic_top_func.sdc FLAT_REPORT=build/flat/$$corner.rpt \
	    PLATFORM_DIR=$(ASAP7_DIR) sta -no_splash -exit scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status
