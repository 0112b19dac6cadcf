include flow/partitions.mk
include flow/top.mk
-include flow/ci.mk

PYTHON ?= python3

.PHONY: all cases model-test bench place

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
