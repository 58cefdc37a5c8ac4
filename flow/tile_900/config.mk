# slv_tile layout settings of the 900 MHz grade, over those of the 800 MHz tile
include $(dir $(lastword $(MAKEFILE_LIST)))../tile/config.mk

export SDC_FILE = $(TILE_ROOT)/constraints/slv_tile_900_func.sdc
