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
