# CI runs the independent parts side by side, each with its own log under build/ci.
CI_JOBS ?= 4
CI_LOG = $(BUILD_ROOT)/ci

.PHONY: ci ci-signoff ci-cluster ci-hub ci-top

ci:
	@mkdir -p $(CI_LOG)
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-signoff ci-cluster ci-hub ci-top

# FUNCTION
ci-signoff:
	signoff run signoff/sic_top.toml --only lock,design,bench

# CLUSTER
# The flow stops at placement on an unconstrained endpoint, an unmatched constraint, an illegal
# macro or an unconnected supply.
ci-cluster: $(BUILD_ROOT)/sic_cluster/4_place.odb
	signoff run signoff/sic_cluster.toml --early $(BUILD_ROOT)/sic_cluster/4_place.odb
	LEVEL=sic_cluster DESIGN_DB=$(BUILD_ROOT)/sic_cluster/4_place.odb \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# HUB
ci-hub: $(BUILD_ROOT)/sic_hub/1_2_yosys.v $(BUILD_ROOT)/sic_hub/2_floorplan.odb
	signoff run signoff/sic_hub.toml --early $(BUILD_ROOT)/sic_hub/1_2_yosys.v
	LEVEL=sic_hub DESIGN_DB=$(BUILD_ROOT)/sic_hub/2_floorplan.odb \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# TOP
ci-top: $(TOP_BUILD)/1_2_yosys.v $(TOP_BUILD)/3_pdn.odb
	signoff run signoff/sic_top.toml --early $(TOP_BUILD)/1_2_yosys.v
	LEVEL=sic_top DESIGN_DB=$(TOP_BUILD)/3_pdn.odb \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
