# slv_cluster layout settings of the 900 MHz grade, over those of the 800 MHz top
include $(dir $(lastword $(MAKEFILE_LIST)))../cluster/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/slv_cluster_900.sdc

# The flat check reads port inputs up to 28 ps worse than the top's own view,
# because its port reference is the mean arrival of every register, the
# tiles' included. Repair leaves that margin.
export SETUP_SLACK_MARGIN = 30
