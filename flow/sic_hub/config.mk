include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = sic_hub
export DESIGN_NICKNAME = sic_hub
export VERILOG_FILES = $(HUB_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/sic_hub.sdc
