include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = sic_cluster
export DESIGN_NICKNAME = sic_cluster
export VERILOG_FILES = $(CLUSTER_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/sic_cluster.sdc
