include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

TOP_BUILD = $(BUILD_ROOT)/sic_top
TOP_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)

# PARTITION ABSTRACTS
CLUSTER_LEF ?= $(BUILD_ROOT)/sic_cluster/sic_cluster.lef
CLUSTER_LIB ?= $(BUILD_ROOT)/sic_cluster/sic_cluster.lib
HUB_LEF ?= $(BUILD_ROOT)/sic_hub/sic_hub.lef
HUB_LIB ?= $(BUILD_ROOT)/sic_hub/sic_hub.lib

TOP_ENV = BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(ASAP7_DIR) \
  CLUSTER_LEF=$(CLUSTER_LEF) CLUSTER_LIB="$(wildcard $(CLUSTER_LIB))" \
  HUB_LEF=$(HUB_LEF) HUB_LIB="$(wildcard $(HUB_LIB))"

.PHONY: synth-top floorplan-top pdn-top place-top check-top early-top picture-top

synth-top: $(TOP_BUILD)/1_2_yosys.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb

# SYNTHESIS
# The partitions are black boxes here, so only their RTL ports are read.
$(TOP_BUILD)/1_2_yosys.v: $(TOP_RTL) $(PROJECT_ROOT)/flow/common.mk \
    $(PROJECT_ROOT)/flow/sic_top/config.mk $(PROJECT_ROOT)/constraints/sic_top.sdc
	rm -rf $(TOP_BUILD)/objects $(TOP_BUILD)/1_*
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/sic_top/config.mk \
	  TOP_RTL="$(TOP_RTL)" CLUSTER_LEF=$(CLUSTER_LEF) HUB_LEF=$(HUB_LEF) \
	  WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_BUILD) \
	  LOG_DIR=$(TOP_BUILD)/logs REPORTS_DIR=$(TOP_BUILD)/reports \
	  OBJECTS_DIR=$(TOP_BUILD)/objects \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(TOP_BUILD)/1_2_yosys.v
	# slang hands the partitions' local parameters to their black-box instances, and OpenSTA
	# rejects a parameterized instance of a macro, so they are dropped from the netlist.
	perl -0pi -e 's/^(\s*sic_(?:cluster|hub)) #\(.*?\n\s*\) (u_\w+)/$$1 $$2/gms' $@

# OWN STAGES
define top_stage
$(TOP_BUILD)/$(1).odb: $(2) $(PROJECT_ROOT)/flow/sic_top/$(3).tcl $(4)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cd $(PROJECT_ROOT) && $(TOP_ENV) openroad -exit -no_init -threads $(OPENROAD_THREADS) \
	  -log $(TOP_BUILD)/logs/$(1).log flow/sic_top/$(3).tcl
endef

$(eval $(call top_stage,2_floorplan,$(TOP_BUILD)/1_2_yosys.v,floorplan,$(CLUSTER_LEF) $(HUB_LEF)))
$(eval $(call top_stage,3_pdn,$(TOP_BUILD)/2_floorplan.odb,pdn))
$(eval $(call top_stage,4_place,$(TOP_BUILD)/3_pdn.odb,place,$(PROJECT_ROOT)/constraints/sic_top.sdc))

# CHECKS
TOP_CHECK_DB ?= $(TOP_BUILD)/4_place.odb

check-top: $(TOP_CHECK_DB)
	cd $(PROJECT_ROOT) && LEVEL=sic_top DESIGN_DB=$(TOP_CHECK_DB) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

early-top: $(TOP_BUILD)/1_2_yosys.v
	cd $(PROJECT_ROOT) && signoff run signoff/sic_top.toml --early $(TOP_BUILD)/1_2_yosys.v

picture-top: $(TOP_BUILD)/4_place.odb
	cd $(PROJECT_ROOT) && $(TOP_ENV) $(PYTHON_EXE) flow/sic_top/picture.py
