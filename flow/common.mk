PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_ROOT ?= $(PROJECT_ROOT)/build

export PLATFORM = asap7
export FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1017
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full and half adder map is slower than what ABC builds at this period.
export ADDER_MAP_FILE =

# ABC_AREA selects the flow's abc_area.script, which in fact maps for delay at
# ABC_CLOCK_PERIOD_IN_PS. With Yosys's own ABC pass left in (no -noabc), the
# cluster synthesized to 1% less cell area than with -noabc and the speed
# script, with a worst slack of +220 ps against -71 ps before placement and
# -26 ps against -177 ps after placement and repair_design. With -noabc the
# same script gave 15% more cells.
export ABC_AREA = 1
export SYNTH_ARGS =

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

# DFFHQx4 has no scan equivalent. The platform overwrites DONT_USE_CELLS, so this
# list goes on the make command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# RTL
CLUSTER_RTL ?= $(addprefix $(PROJECT_ROOT)/rtl/, \
  sic_cluster.sv \
  sic_cluster_loader.sv \
  sic_cluster_estimates.sv \
  sic_mac_lane.sv \
  sic_demapper.sv \
  sic_sram.sv)
HUB_RTL ?= $(addprefix $(PROJECT_ROOT)/rtl/, \
  sic_hub.sv \
  sic_hub_loader.sv \
  sic_soft_map.sv \
  sic_damping.sv \
  sic_unit_reg.sv \
  sic_sram.sv)

# OWN STAGES
OPENROAD_THREADS ?= 4
