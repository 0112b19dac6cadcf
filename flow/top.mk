include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

TOP_BUILD = $(BUILD_ROOT)/sic_top
TOP_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)

# PARTITION ABSTRACTS
# Any abstract and slow-corner timing model of the partitions can stand here, for example
# CLUSTER_LEF=build/top2/sic_cluster.lef on the command line.
CLUSTER_LEF ?= $(BUILD_ROOT)/sic_cluster/sic_cluster.lef
CLUSTER_LIB ?= $(BUILD_ROOT)/sic_cluster/sic_cluster_slow.lib
HUB_LEF ?= $(BUILD_ROOT)/sic_hub/sic_hub.lef
HUB_LIB ?= $(BUILD_ROOT)/sic_hub/sic_hub_slow.lib

TOP_ENV = BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(ASAP7_DIR) \
  CLUSTER_LEF=$(abspath $(CLUSTER_LEF)) CLUSTER_LIB="$(abspath $(wildcard $(CLUSTER_LIB)))" \
  HUB_LEF=$(abspath $(HUB_LEF)) HUB_LIB="$(abspath $(wildcard $(HUB_LIB)))" \
  PARTITION_DIRS="$(abspath $(dir $(CLUSTER_LEF)) $(dir $(HUB_LEF)))"

.DELETE_ON_ERROR:
.PHONY: synth-top floorplan-top pdn-top place-top cts-top route-top eco-top final-top check-top \
  check-top-routed early-top picture-top congestion-top bumps-top FORCE

synth-top: $(TOP_BUILD)/1_2_yosys.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb
cts-top: $(TOP_BUILD)/5_cts.odb
route-top: $(TOP_BUILD)/6_route.odb
eco-top: $(TOP_BUILD)/6_eco.odb
final-top: $(TOP_BUILD)/6_final.gds

# CONTENT STAMPS
# A stage reruns when the content of its inputs or its settings changes, not their dates.
$(TOP_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { sha256sum $(sort $(STAGE_INPUTS)) | sed 's| .*/| |'; echo '$(STAGE_SETTINGS)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

FORCE:

# SYNTHESIS
TOP_SYNTH_SETTINGS = $(foreach name,CORNER ASAP7_USE_VT ABC_CLOCK_PERIOD_IN_PS SYNTH_HDL_FRONTEND \
  SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ADDER_MAP_FILE SYNTH_DONT_USE,$(name)=$($(name)))

$(TOP_BUILD)/stamps/1_synth.sha: STAGE_INPUTS = $(TOP_RTL) $(PROJECT_ROOT)/flow/common.mk \
  $(PROJECT_ROOT)/flow/sic_top/config.mk $(PROJECT_ROOT)/constraints/sic_top.sdc
$(TOP_BUILD)/stamps/1_synth.sha: STAGE_SETTINGS = $(notdir $(TOP_RTL)) $(TOP_SYNTH_SETTINGS)

# The partitions are black boxes here, so only their RTL ports are read. ORFS keeps its own
# date-based bookkeeping, so its results are cleared first.
$(TOP_BUILD)/1_2_yosys.v: $(TOP_BUILD)/stamps/1_synth.sha
	rm -rf $(TOP_BUILD)/objects $(TOP_BUILD)/1_*
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/sic_top/config.mk \
	  TOP_RTL="$(TOP_RTL)" CLUSTER_LEF=$(abspath $(CLUSTER_LEF)) HUB_LEF=$(abspath $(HUB_LEF)) \
	  WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_BUILD) \
	  LOG_DIR=$(TOP_BUILD)/logs REPORTS_DIR=$(TOP_BUILD)/reports \
	  OBJECTS_DIR=$(TOP_BUILD)/objects NUM_CORES=$(OPENROAD_THREADS) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(TOP_BUILD)/1_2_yosys.v
	# slang hands the partitions' local parameters to their black-box instances, and OpenSTA
	# rejects a parameterized instance of a macro, so they are dropped from the netlist.
	perl -ni -e 'if (/^( *sic_(?:cluster|hub)) #\($$/) { $$head = $$1; next }' \
	  -e 'if (defined $$head) { if (/^ *\) (u_\w+ \($$)/) { print "$$head $$1\n"; undef $$head } next }' \
	  -e 'print' $@
	! grep -q '^ *sic_\(cluster\|hub\) #(' $@
	touch $@

# OWN STAGES
TOP_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/, sic_top/setup.tcl sic_top/config.mk sic_top/crossings.tcl lib/scan.tcl)

define top_stage
$(TOP_BUILD)/stamps/$(1).sha: $(2) $(4)
$(TOP_BUILD)/stamps/$(1).sha: STAGE_INPUTS = $(2) $(PROJECT_ROOT)/flow/sic_top/$(3).tcl $(TOP_SCRIPTS) $(4)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1).sha
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cd $(PROJECT_ROOT) && $(TOP_ENV) openroad -exit -no_init -threads $(OPENROAD_THREADS) \
	  -log $(TOP_BUILD)/logs/$(1).log flow/sic_top/$(3).tcl
endef

$(eval $(call top_stage,2_floorplan,$(TOP_BUILD)/1_2_yosys.v,floorplan,$(CLUSTER_LEF) $(HUB_LEF)))
$(eval $(call top_stage,3_pdn,$(TOP_BUILD)/2_floorplan.odb,pdn))
$(eval $(call top_stage,4_place,$(TOP_BUILD)/3_pdn.odb,place,$(PROJECT_ROOT)/constraints/sic_top.sdc \
  $(wildcard $(CLUSTER_LIB) $(HUB_LIB))))

# The top builds its own clock trunk and routes with its own script. The final
# files share the partitions' script.
PARTITION_VIEW_FILES = $(CLUSTER_LEF) $(HUB_LEF) \
  $(foreach corner,slow fast,$(dir $(CLUSTER_LEF))sic_cluster_$(corner).lib $(dir $(HUB_LEF))sic_hub_$(corner).lib)

define top_shared_stage
$(TOP_BUILD)/stamps/$(1).sha: $(2)
$(TOP_BUILD)/stamps/$(1).sha: STAGE_INPUTS = $(2) $(PROJECT_ROOT)/flow/lib/$(3).tcl $(PROJECT_ROOT)/flow/lib/setup.tcl $(PROJECT_ROOT)/flow/lib/vt.tcl \
  $(PROJECT_ROOT)/constraints/sic_top.sdc $(PARTITION_VIEW_FILES)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1).sha
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cd $(PROJECT_ROOT) && $(TOP_ENV) openroad -exit -no_init -threads $(OPENROAD_THREADS) \
	  -log $(TOP_BUILD)/logs/$(1).log flow/lib/$(3).tcl
endef

$(eval $(call top_stage,5_cts,$(TOP_BUILD)/4_place.odb,cts,$(PROJECT_ROOT)/flow/sic_top/cts_repair.tcl $(PROJECT_ROOT)/flow/lib/setup.tcl $(PROJECT_ROOT)/flow/lib/vt.tcl \
  $(PROJECT_ROOT)/constraints/sic_top.sdc $(PARTITION_VIEW_FILES)))
$(eval $(call top_stage,6_route,$(TOP_BUILD)/5_cts.odb,route,$(PROJECT_ROOT)/flow/lib/setup.tcl $(PROJECT_ROOT)/flow/lib/vt.tcl \
  $(PROJECT_ROOT)/flow/sic_top/clock_detour.tcl $(PROJECT_ROOT)/constraints/sic_top.sdc $(PARTITION_VIEW_FILES)))
# The ECO stage repairs slews, hold and port-register skew on the routed
# database with its own extracted parasitics, and ends with threshold swaps on
# the paths under its setup margin.
$(eval $(call top_stage,6_eco,$(TOP_BUILD)/6_route.odb,eco,$(PROJECT_ROOT)/flow/lib/setup.tcl $(PROJECT_ROOT)/flow/lib/vt.tcl \
  $(addprefix $(PROJECT_ROOT)/flow/sic_top/,eco_hold.tcl eco_extract.tcl eco_fanout.tcl eco_vt.tcl port_taps.tcl) \
  $(PROJECT_ROOT)/flow/lib/eco_split.tcl $(PROJECT_ROOT)/flow/lib/eco_route.tcl \
  $(PROJECT_ROOT)/constraints/sic_top.sdc $(PARTITION_VIEW_FILES)))
$(eval $(call top_shared_stage,6_final,$(TOP_BUILD)/6_eco.odb,final))
$(eval $(call gds,sic_top,$(CLUSTER_LEF) $(HUB_LEF),$(dir $(CLUSTER_LEF))6_final.gds $(dir $(HUB_LEF))6_final.gds))

# IR FEED POINTS
# The bump array of the top's IR-drop check is generated from its grid and committed.
bumps-top: $(TOP_BUILD)/3_pdn.odb
	cd $(PROJECT_ROOT) && DESIGN_DB=$(TOP_BUILD)/3_pdn.odb BUMPS_OUT=signoff/sic_top.bumps.toml \
	  openroad -exit -no_init scripts/bump_sources.tcl

# CHECKS
TOP_CHECK_DB ?= $(TOP_BUILD)/4_place.odb

check-top: $(TOP_CHECK_DB)
	cd $(PROJECT_ROOT) && LEVEL=sic_top DESIGN_DB=$(TOP_CHECK_DB) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# On the routed top the net wires and the grid are held clear of the keep-out as well, and a
# database without net wires fails.
TOP_ROUTED_DB ?= $(TOP_BUILD)/6_final.odb

check-top-routed: $(TOP_ROUTED_DB)
	cd $(PROJECT_ROOT) && LEVEL=sic_top DESIGN_DB=$(TOP_ROUTED_DB) ROUTED=1 \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

early-top: $(TOP_BUILD)/1_2_yosys.v
	cd $(PROJECT_ROOT) && signoff run signoff/sic_top.toml --early $(TOP_BUILD)/1_2_yosys.v \
	  --out $(BUILD_ROOT)/signoff/sic_top.early

picture-top: $(TOP_BUILD)/4_place.odb
	cd $(PROJECT_ROOT) && $(TOP_ENV) $(PYTHON_EXE) flow/sic_top/picture.py

# The route stage writes its global route, with the usage of every gcell, to 6_global_route.odb.
congestion-top: $(TOP_BUILD)/6_route.odb
	cd $(PROJECT_ROOT) && $(TOP_ENV) $(PYTHON_EXE) scripts/congestion_map.py $(TOP_BUILD)/sic_top_congestion.png

# SCAN SHIFT
# The top's own chains take scan bits 0 to 3. Every other bit runs from a top
# port through one partition's chain to a top port, so the partitions' final
# netlists and chain files are read in with it.
CLUSTER_DIR = $(abspath $(dir $(CLUSTER_LEF)))
HUB_DIR = $(abspath $(dir $(HUB_LEF)))
TOP_SCAN_CHAINS = $(TOP_BUILD)/scan_chains.txt \
  $(HUB_DIR)/scan_chains.txt@u_hub:4 \
  $(CLUSTER_DIR)/scan_chains.txt@u_cluster0:8 \
  $(CLUSTER_DIR)/scan_chains.txt@u_cluster1:12 \
  $(CLUSTER_DIR)/scan_chains.txt@u_cluster2:16 \
  $(CLUSTER_DIR)/scan_chains.txt@u_cluster3:20

.PHONY: scan-sim-top
scan-sim-top: $(TOP_BUILD)/6_final.odb $(CLUSTER_DIR)/6_final.odb $(HUB_DIR)/6_final.odb
	cd $(PROJECT_ROOT) && python3 scripts/scan_shift_sim.py --netlist $(TOP_BUILD)/6_final.v --top sic_top \
	  $(addprefix --chains ,$(TOP_SCAN_CHAINS)) \
	  --model $(CLUSTER_DIR)/6_final.v --model $(HUB_DIR)/6_final.v --work $(TOP_BUILD)/scan_sim

# HAND-OFF VIEWS
# The block's GDS, LEF abstract, timing views at three corners, netlists, parasitics at every
# extraction corner, constraints by mode and pin maps. views-top makes the parts that sign-off
# holds to their copies in views/, from the final databases alone, so it runs before the top's
# sign-off. handoff adds what needs the sign-off runs' extraction.
HANDOFF = $(BUILD_ROOT)/handoff
HANDOFF_MODES = func shift
SIGNOFF_ROOT = $(BUILD_ROOT)/signoff
TOP_VIEWS = $(addprefix $(HANDOFF)/,sic_top.lef $(foreach corner,$(VIEW_CORNERS),sic_top_$(corner).lib))
HANDOFF_SDC = $(foreach level,sic_top sic_cluster sic_hub,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))
PIN_MAPS = $(foreach level,sic_top sic_cluster sic_hub,$(HANDOFF)/$(level)_pins.txt)
corner_tag = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

.PHONY: handoff views-top

views-top: $(TOP_VIEWS) $(HANDOFF_SDC) $(PIN_MAPS)

# The partitions keep the abstract of flow/lib/abstract.tcl. The top's own script leaves M1 to
# M7 free over the keep-out and makes the M8 and M9 mesh its supply pins.
$(TOP_BUILD)/sic_top.lef: $(TOP_BUILD)/6_final.odb $(PROJECT_ROOT)/flow/sic_top/handoff_lef.tcl \
    $(PROJECT_ROOT)/scripts/handoff/check_lef.tcl
	cd $(PROJECT_ROOT) && $(TOP_ENV) openroad -exit -no_init -threads $(OPENROAD_THREADS) \
	  -log $(TOP_BUILD)/logs/abstract_lef.log flow/sic_top/handoff_lef.tcl
	tclsh $(PROJECT_ROOT)/scripts/handoff/check_lef.tcl $@

$(TOP_BUILD)/sic_top_%.lib: $(TOP_BUILD)/6_final.odb $(PROJECT_ROOT)/flow/lib/abstract.tcl \
    $(PROJECT_ROOT)/constraints/sic_top.sdc
	cd $(PROJECT_ROOT) && $(TOP_ENV) SDC_MODE=func ABSTRACT_STAGE=6_final VIEW=$* openroad -exit -no_init \
	  -threads $(OPENROAD_THREADS) -log $(TOP_BUILD)/logs/abstract_$*.log flow/lib/abstract.tcl
	{ printf '/* Written by flow/lib/abstract.tcl (make views-top): sic_top at %s, mode func, from the\n' $(call corner_tag,$*); \
	  printf '   routed top with its 6_final.spef and constraints/sic_top.sdc without driving cells.\n'; \
	  printf '   Any figure that rests on fakeram_256x128, whose model is typical-only, is an estimate.\n'; \
	  printf '   Every arc ends on a top register or a partition scan pin, and none runs through an SRAM. */\n'; \
	  cat $@; } > $@.tmp && mv $@.tmp $@

$(TOP_VIEWS): $(HANDOFF)/%: $(TOP_BUILD)/%
	@mkdir -p $(HANDOFF)
	cp $< $@

# Each level's constraints are written out resolved, one session a mode, so that the file
# needs no procedure of the sign-off installation.
define handoff_level
$(HANDOFF)/$(1)_%.sdc: $(2)/6_final.odb $(PROJECT_ROOT)/constraints/$(1).sdc $(PROJECT_ROOT)/scripts/handoff/write_sdc.tcl
	@mkdir -p $(HANDOFF)
	cd $(PROJECT_ROOT) && BUILD_DIR=$(2) PLATFORM_DIR=$(ASAP7_DIR) PARTITION_DIRS="$(3)" SDC_MODE=$$* \
	  HANDOFF_SDC=$$@ openroad -exit -no_init -threads $(OPENROAD_THREADS) \
	  -log $(2)/logs/handoff_sdc_$$*.log scripts/handoff/write_sdc.tcl
	test -s $$@ && ! grep -n -E '^[[:space:]]*source|/opt/' $$@

$(HANDOFF)/$(1)_pins.txt: $(2)/6_final.odb $(HANDOFF)/$(1)_func.sdc $(PROJECT_ROOT)/scripts/pin_map.tcl
	cd $(PROJECT_ROOT) && PIN_MAP_DB=$(2)/6_final.odb PIN_MAP_SDC=$(HANDOFF)/$(1)_func.sdc PIN_MAP_OUT=$$@ \
	  openroad -exit -no_init -no_splash scripts/pin_map.tcl
endef

$(eval $(call handoff_level,sic_top,$(abspath $(TOP_BUILD)),$(CLUSTER_DIR) $(HUB_DIR)))
$(eval $(call handoff_level,sic_cluster,$(CLUSTER_DIR)))
$(eval $(call handoff_level,sic_hub,$(HUB_DIR)))

handoff: views-top $(TOP_BUILD)/6_final.gds $(CLUSTER_DIR)/6_final.gds $(HUB_DIR)/6_final.gds
	$(PROJECT_ROOT)/scripts/handoff/collect.sh $(HANDOFF) $(abspath $(TOP_BUILD)) $(CLUSTER_DIR) $(HUB_DIR) $(SIGNOFF_ROOT)
