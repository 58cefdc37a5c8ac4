# slv_cluster layout settings of the 900 MHz grade, over those of the 800 MHz top
include $(dir $(lastword $(MAKEFILE_LIST)))../cluster/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/slv_cluster_900.sdc
