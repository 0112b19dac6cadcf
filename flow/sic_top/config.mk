include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = sic_top
export DESIGN_NICKNAME = sic_top
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/sic_top.sdc

# The partitions are hardened on their own and enter the top as macros.
export SYNTH_BLACKBOXES = sic_cluster sic_hub
export ADDITIONAL_LEFS += $(CLUSTER_LEF) $(HUB_LEF)

# FLOORPLAN
# The die size follows from these and the partitions' abstracts.
export DIE_ASPECT = 1.4
export CHANNEL_WIDTH = 12
export EAST_STRIP_WIDTH = 16
export KEEPOUT_HALO = 2
export KEEPOUT_GAP = 12
export HUB_BAND = 20

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55
