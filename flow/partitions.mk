include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

.DELETE_ON_ERROR:

# The top reads the partitions' views from the routed database. CI builds them
# from the floorplan (ABSTRACT_STAGE=2_floorplan), which needs no placement.
ABSTRACT_STAGE ?= 6_final
VIEW_CORNERS = slow typical fast
views = $(BUILD_ROOT)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/$(1)/$(1)_$(corner).lib)

.PHONY: synth-cluster floorplan-cluster pdn-cluster place-cluster picture-cluster \
        cts-cluster route-cluster eco-cluster final-cluster scan-sim-cluster abstract-cluster \
        synth-hub floorplan-hub pdn-hub place-hub picture-hub cts-hub route-hub eco-hub final-hub \
        scan-sim-hub abstract-hub \
        partitions FORCE

synth-cluster: $(BUILD_ROOT)/sic_cluster/1_2_yosys.v
floorplan-cluster: $(BUILD_ROOT)/sic_cluster/2_floorplan.odb
pdn-cluster: $(BUILD_ROOT)/sic_cluster/3_pdn.odb
place-cluster: $(BUILD_ROOT)/sic_cluster/4_place.odb
picture-cluster: $(BUILD_ROOT)/sic_cluster/4_place.png
cts-cluster: $(BUILD_ROOT)/sic_cluster/5_cts.odb
route-cluster: $(BUILD_ROOT)/sic_cluster/6_route.odb
eco-cluster: $(BUILD_ROOT)/sic_cluster/6_eco.odb
final-cluster: $(BUILD_ROOT)/sic_cluster/6_final.gds $(BUILD_ROOT)/sic_cluster/6_final.png
scan-sim-cluster: scan-sim-sic_cluster
abstract-cluster: $(call views,sic_cluster)

synth-hub: $(BUILD_ROOT)/sic_hub/1_2_yosys.v
floorplan-hub: $(BUILD_ROOT)/sic_hub/2_floorplan.odb
pdn-hub: $(BUILD_ROOT)/sic_hub/3_pdn.odb
place-hub: $(BUILD_ROOT)/sic_hub/4_place.odb
picture-hub: $(BUILD_ROOT)/sic_hub/4_place.png
cts-hub: $(BUILD_ROOT)/sic_hub/5_cts.odb
route-hub: $(BUILD_ROOT)/sic_hub/6_route.odb
eco-hub: $(BUILD_ROOT)/sic_hub/6_eco.odb
final-hub: $(BUILD_ROOT)/sic_hub/6_final.gds $(BUILD_ROOT)/sic_hub/6_final.png
scan-sim-hub: scan-sim-sic_hub
abstract-hub: $(call views,sic_hub)

partitions: place-cluster place-hub

FLOW_LIB = $(addprefix $(PROJECT_ROOT)/flow/lib/, setup.tcl pins.tcl scan.tcl)
ECO_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/lib/, vt.tcl eco_extract.tcl eco_vt.tcl eco_slew.tcl eco_split.tcl eco_route.tcl)

# A stage reruns only when the content of its inputs or its settings changes.
# Each .sha file is rewritten only when the hash moves, so make sees a new date
# only then.
%.sha: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { sha256sum $(sort $(STAGE_INPUTS)) | sed 's| .*/| |'; echo '$(STAGE_SETTINGS)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

FORCE:

SYNTH_SETTINGS = $(foreach name,CORNER ASAP7_USE_VT ABC_CLOCK_PERIOD_IN_PS SYNTH_HDL_FRONTEND \
  ABC_AREA SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ADDER_MAP_FILE ADDITIONAL_LEFS \
  ADDITIONAL_LIBS SYNTH_DONT_USE,$(name)=$($(name)))

# ORFS keeps its own date-based bookkeeping, so its results are cleared first.
define synthesis
$(BUILD_ROOT)/$(1)/stamps/1_synth.sha: STAGE_INPUTS = $(PROJECT_ROOT)/flow/$(1)/config.mk $(2)
$(BUILD_ROOT)/$(1)/stamps/1_synth.sha: STAGE_SETTINGS = $(notdir $(2)) $(SYNTH_SETTINGS)

$(BUILD_ROOT)/$(1)/1_2_yosys.v: $(BUILD_ROOT)/$(1)/stamps/1_synth.sha
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(BUILD_ROOT)/$(1) RESULTS_DIR=$(BUILD_ROOT)/$(1) \
	  LOG_DIR=$(BUILD_ROOT)/$(1)/logs REPORTS_DIR=$(BUILD_ROOT)/$(1)/reports \
	  OBJECTS_DIR=$(BUILD_ROOT)/$(1)/objects \
	  NUM_CORES=$(OPENROAD_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth synth
	touch $$@
endef

define stage
$(BUILD_ROOT)/$(1)/stamps/$(2).sha: $(3)
$(BUILD_ROOT)/$(1)/stamps/$(2).sha: STAGE_INPUTS = $(3) $(PROJECT_ROOT)/$(4) $(FLOW_LIB) $(5)

$(BUILD_ROOT)/$(1)/$(2).odb: $(BUILD_ROOT)/$(1)/stamps/$(2).sha
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	cd $(PROJECT_ROOT) && BUILD_DIR=$(BUILD_ROOT)/$(1) PLATFORM_DIR=$(ASAP7_DIR) \
	  openroad -exit -no_init -threads $(OPENROAD_THREADS) \
	  -log $(BUILD_ROOT)/$(1)/logs/$(2).log $(4)
endef

define picture
$(BUILD_ROOT)/$(1)/%.png: $(BUILD_ROOT)/$(1)/%.odb $(PROJECT_ROOT)/flow/lib/picture.tcl
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD_ROOT)/$(1) PLATFORM_DIR=$(ASAP7_DIR) \
	  STAGE=$$* openroad -exit -no_init -threads $(OPENROAD_THREADS) flow/lib/picture.tcl
endef

# The fakeram macros have no layout in the kit, so their cells stay empty in
# the stream.
KLAYOUT_LEFS = $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef
CELL_GDS = $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# KLayout reads by default every LEF file in the DEF's folder as well as those
# listed. The top's folder holds its own LEF abstract once its views are
# written, and a GDS made after them stopped on a second MACRO sic_top (run
# route15), so only the listed files are read.
define gds
$(BUILD_ROOT)/$(1)/6_final.gds: $(BUILD_ROOT)/$(1)/6_final.odb $(3)
	mkdir -p $(BUILD_ROOT)/$(1)/objects
	cp $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(BUILD_ROOT)/$(1)/objects/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_ROOT)/$(1)/objects/klayout.lyt \
	  --lef-files $(BUILD_ROOT)/$(1)/objects/klayout_tech.lef $(KLAYOUT_LEFS) $(2) \
	  --reference-dir $(BUILD_ROOT)/$(1)
	sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $(BUILD_ROOT)/$(1)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD_ROOT)/$(1)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(3)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(BUILD_ROOT)/$(1)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_ROOT)/$(1)/logs/6_gds.log 2>&1
endef

# SCAN SHIFT
# The final stage writes its own netlist. An earlier stage, for example
# SCAN_SIM_STAGE=4_place, is written out from its database.
SCAN_SIM_STAGE ?= 6_final
scan_sim_source = $(if $(filter 6_final,$(SCAN_SIM_STAGE)),--netlist $(1)/6_final.v,--odb $(1)/$(SCAN_SIM_STAGE).odb)

define scan_sim
.PHONY: scan-sim-$(1)
scan-sim-$(1): $(BUILD_ROOT)/$(1)/$(SCAN_SIM_STAGE).odb
	cd $(PROJECT_ROOT) && python3 scripts/scan_shift_sim.py $(call scan_sim_source,$(BUILD_ROOT)/$(1)) --top $(1) \
	  --chains $(BUILD_ROOT)/$(1)/scan_chains.txt --work $(BUILD_ROOT)/$(1)/scan_sim_$(SCAN_SIM_STAGE)
endef

define abstract
$(BUILD_ROOT)/$(1)/$(1).lef: $(BUILD_ROOT)/$(1)/$(ABSTRACT_STAGE).odb $(PROJECT_ROOT)/flow/lib/abstract.tcl
	cd $(PROJECT_ROOT) && BUILD_DIR=$(BUILD_ROOT)/$(1) PLATFORM_DIR=$(ASAP7_DIR) \
	  ABSTRACT_STAGE=$(ABSTRACT_STAGE) VIEW=lef openroad -exit -no_init -threads $(OPENROAD_THREADS) \
	  -log $(BUILD_ROOT)/$(1)/logs/abstract_lef.log flow/lib/abstract.tcl

$(BUILD_ROOT)/$(1)/$(1)_%.lib: $(BUILD_ROOT)/$(1)/$(ABSTRACT_STAGE).odb $(PROJECT_ROOT)/flow/lib/abstract.tcl \
    $(PROJECT_ROOT)/constraints/$(1).sdc
	cd $(PROJECT_ROOT) && BUILD_DIR=$(BUILD_ROOT)/$(1) PLATFORM_DIR=$(ASAP7_DIR) \
	  ABSTRACT_STAGE=$(ABSTRACT_STAGE) VIEW=$$* openroad -exit -no_init -threads $(OPENROAD_THREADS) \
	  -log $(BUILD_ROOT)/$(1)/logs/abstract_$$*.log flow/lib/abstract.tcl
endef

define partition
$(call synthesis,$(1),$(2))
$(call stage,$(1),2_floorplan,$(BUILD_ROOT)/$(1)/1_2_yosys.v,flow/$(1)/floorplan.tcl)
$(call stage,$(1),3_pdn,$(BUILD_ROOT)/$(1)/2_floorplan.odb,flow/$(1)/pdn.tcl)
$(call stage,$(1),4_place,$(BUILD_ROOT)/$(1)/3_pdn.odb,flow/$(1)/place.tcl,$(PROJECT_ROOT)/constraints/$(1).sdc)
$(call stage,$(1),5_cts,$(BUILD_ROOT)/$(1)/4_place.odb,flow/lib/cts.tcl,$(PROJECT_ROOT)/constraints/$(1).sdc)
$(call stage,$(1),6_route,$(BUILD_ROOT)/$(1)/5_cts.odb,flow/lib/route.tcl,$(PROJECT_ROOT)/constraints/$(1).sdc)
$(call stage,$(1),6_eco,$(BUILD_ROOT)/$(1)/6_route.odb,flow/lib/eco.tcl,$(PROJECT_ROOT)/constraints/$(1).sdc $(ECO_SCRIPTS))
$(call stage,$(1),6_final,$(BUILD_ROOT)/$(1)/6_eco.odb,flow/lib/final.tcl,$(PROJECT_ROOT)/constraints/$(1).sdc $(PROJECT_ROOT)/flow/lib/vt.tcl)
$(call gds,$(1))
$(call picture,$(1))
$(call scan_sim,$(1))
$(call abstract,$(1))
endef

$(eval $(call partition,sic_cluster,$(CLUSTER_RTL)))
$(eval $(call partition,sic_hub,$(HUB_RTL)))

# The including Makefile keeps its own first target as the default.
.DEFAULT_GOAL :=
