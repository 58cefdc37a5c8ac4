# slv_cluster build stages

# The root Makefile reads this file before it defines its own stamp
# functions, so the cluster stages keep functions of their own. As for the
# tile, each stage keeps a hash of its inputs, chained to the stage before it.

CLUSTER ?= build/cluster
CLUSTER_STAMPS := $(CLUSTER)/stamps
CLUSTER_PYTHON ?= python3
CLUSTER_FLOW_HOME ?= /opt/orfs/flow
CLUSTER_CONFIG ?= flow/cluster/config.mk
CLUSTER_LIMITS ?= signoff/slv_cluster.limits.toml
CLUSTER_SDC ?= constraints/slv_cluster.sdc
CLUSTER_NETLIST := $(CLUSTER)/synth/slv_cluster.v
CLUSTER_RESULTS := $(CLUSTER)/flow/results/asap7/slv_cluster/base
CLUSTER_PLAN := $(CLUSTER)/plan

# The tile is synthesized at its own level, so the top reads only its ports.
CLUSTER_ALL_RTL = $(shell $(CLUSTER_PYTHON) flow/common/design_files.py designs/slv_cluster.json)
CLUSTER_TILE_RTL = $(filter-out rtl/slv_pkg.sv rtl/slv_tile.sv,\
	$(shell $(CLUSTER_PYTHON) flow/common/design_files.py designs/slv_tile.json))
CLUSTER_RTL = $(filter-out $(CLUSTER_TILE_RTL),$(CLUSTER_ALL_RTL))

# tile views, from the tile's abstract step
CLUSTER_TILE_RESULTS ?= build/tile/orfs/results/asap7/slv_tile/base
CLUSTER_TILE_LEF = $(CLUSTER_TILE_RESULTS)/slv_tile.lef
CLUSTER_TILE_SLOW_LIB = $(CLUSTER_TILE_RESULTS)/slv_tile_slow.lib
CLUSTER_TILE_FAST_LIB = $(CLUSTER_TILE_RESULTS)/slv_tile_fast.lib
CLUSTER_TILE_GDS ?= build/tile/6_final.gds
CLUSTER_TILE_VIEWS = $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_SLOW_LIB) $(CLUSTER_TILE_FAST_LIB)
CLUSTER_SRAM_LEF = $(CLUSTER_FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
CLUSTER_SRAM_MODEL = $(CLUSTER_FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
CLUSTER_SRAM_LIB = $(CLUSTER_FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# DONT_USE_CELLS goes on the command line, since the platform sets it over the config.
CLUSTER_FLOW_VARS = CLUSTER_BUILD=$(abspath $(CLUSTER)) SYNTH_NETLIST_FILES=$(abspath $(CLUSTER_NETLIST)) \
	TILE_LEF=$(abspath $(CLUSTER_TILE_LEF)) TILE_SLOW_LIB=$(abspath $(CLUSTER_TILE_SLOW_LIB)) \
	TILE_FAST_LIB=$(abspath $(CLUSTER_TILE_FAST_LIB)) TILE_TYP_LIB=$(abspath $(CLUSTER_TILE_RESULTS)/slv_tile_typ.lib) \
	TILE_GDS=$(abspath $(CLUSTER_TILE_GDS)) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
CLUSTER_FLOW_FILES = $(sort $(CLUSTER_CONFIG) flow/cluster/config.mk) $(CLUSTER_SDC) flow/cluster/parasitics.tcl tools/tools.mk \
	tools/hooks/layout_settings.tcl tools/hooks/hold_repair.tcl

# content hashes and stamps
cluster_hash = $(shell { echo '$(1)'; cat $(sort $(2)); } 2>&1 | sha256sum | cut -c1-16)
define cluster_stamp
$(1).want: FORCE
	@mkdir -p $$(dir $$@)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@
endef

# Stages that read the tile's views key on the tile's own stage hash, which
# make takes from committed files, so that a clean build runs each stage once
# and a changed tile rebuilds the top in the same call.
CLUSTER_TILE_HASH ?= $(TILE_VIEWS_HASH)

# With CLUSTER_PATCHED set, the top is built from the copy of the sources
# with the RTL patch of release 1.2, whose content the hash takes.
CLUSTER_PATCHES = $(if $(CLUSTER_PATCHED),eco/01_rtl.patch)
CLUSTER_SYNTH_RTL = $(if $(CLUSTER_PATCHED),$(patsubst rtl/%,$(abspath build/eco/src)/rtl/%,$(CLUSTER_RTL)),$(abspath $(CLUSTER_RTL)))

CLUSTER_SYNTH_HASH = $(call cluster_hash,synth $(CLUSTER_TILE_HASH),$(CLUSTER_RTL) $(CLUSTER_PATCHES) $(CLUSTER_SDC) \
	tools/synth.tcl tools/tools.mk)
CLUSTER_FLOORPLAN_HASH = $(call cluster_hash,$(CLUSTER_SYNTH_HASH),$(CLUSTER_FLOW_FILES) \
	flow/cluster/floorplan.py flow/cluster/pins.tcl flow/cluster/pdn.tcl flow/cluster/scan_swap.tcl)
CLUSTER_GPLACE_HASH = $(call cluster_hash,$(CLUSTER_FLOORPLAN_HASH),flow/cluster/scan_stitch.tcl)
CLUSTER_PLACE_HASH = $(call cluster_hash,$(CLUSTER_GPLACE_HASH),)
CLUSTER_CTS_HASH = $(call cluster_hash,$(CLUSTER_PLACE_HASH),flow/cluster/cts_prepare.tcl flow/cluster/cts_finish.tcl \
	flow/cluster/port_clock.tcl flow/cluster/scan_reorder.tcl flow/common/post_cts.tcl)
CLUSTER_GRT_HASH = $(call cluster_hash,$(CLUSTER_CTS_HASH),flow/cluster/global_route.tcl $(LAYOUT_SETTINGS_TCL))
CLUSTER_ROUTE_HASH = $(call cluster_hash,$(CLUSTER_GRT_HASH),)
CLUSTER_ECO_HASH = $(call cluster_hash,$(CLUSTER_ROUTE_HASH),flow/cluster/eco_hold.tcl)
CLUSTER_FINAL_HASH = $(call cluster_hash,$(CLUSTER_ECO_HASH),flow/cluster/upper_layers_rc.tcl)

$(eval $(call cluster_stamp,$(CLUSTER_STAMPS)/synth,$(CLUSTER_SYNTH_HASH)))
$(eval $(call cluster_stamp,$(CLUSTER_STAMPS)/floorplan,$(CLUSTER_FLOORPLAN_HASH)))
$(eval $(call cluster_stamp,$(CLUSTER_STAMPS)/gplace,$(CLUSTER_GPLACE_HASH)))
$(eval $(call cluster_stamp,$(CLUSTER_STAMPS)/place,$(CLUSTER_PLACE_HASH)))
$(eval $(call cluster_stamp,$(CLUSTER_STAMPS)/cts,$(CLUSTER_CTS_HASH)))
$(eval $(call cluster_stamp,$(CLUSTER_STAMPS)/grt,$(CLUSTER_GRT_HASH)))
$(eval $(call cluster_stamp,$(CLUSTER_STAMPS)/route,$(CLUSTER_ROUTE_HASH)))
$(eval $(call cluster_stamp,$(CLUSTER_STAMPS)/eco,$(CLUSTER_ECO_HASH)))
$(eval $(call cluster_stamp,$(CLUSTER_STAMPS)/final,$(CLUSTER_FINAL_HASH)))

cluster_flow = $(call run_flow,$(CLUSTER_CONFIG),$(CLUSTER)/flow,$(1),$(CLUSTER_FLOW_VARS) $(2))
cluster_def = $(call run_layout_script,flow/common/write_def.tcl,DB_FILE=$(CLUSTER_RESULTS)/$(1).odb DEF_FILE=$(CLUSTER)/$(1).def)

.PHONY: cluster-synth cluster-floorplan cluster-gplace cluster-place cluster-check cluster-early cluster-picture
.PHONY: cluster-cts cluster-grt cluster-route cluster-eco cluster-final cluster-views cluster-clocks
cluster-synth: $(CLUSTER_STAMPS)/synth.done
cluster-floorplan: $(CLUSTER_STAMPS)/floorplan.done
cluster-gplace: $(CLUSTER_STAMPS)/gplace.done
cluster-place: $(CLUSTER_STAMPS)/place.done
cluster-cts: $(CLUSTER_STAMPS)/cts.done
cluster-grt: $(CLUSTER_STAMPS)/grt.done
cluster-route: $(CLUSTER_STAMPS)/route.done
cluster-eco: $(CLUSTER_STAMPS)/eco.done
cluster-final: $(CLUSTER_STAMPS)/final.done

# synthesis at the slow corner with the tile as a black box
$(CLUSTER_STAMPS)/synth.done: $(CLUSTER_STAMPS)/synth.want | tile-views $(if $(CLUSTER_PATCHED),eco-src)
	rm -rf $(CLUSTER)/synth $(CLUSTER)/flow
	mkdir -p $(CLUSTER)/synth
	printf '%s\n' $(CLUSTER_SRAM_MODEL) $(CLUSTER_SYNTH_RTL) > $(CLUSTER)/synth/files.f
	$(call run_synthesis,slv_cluster,$(CLUSTER)/synth,$(CLUSTER_SDC),$(CLUSTER)/synth/files.f,slv_tile fakeram_256x64,\
		$(CLUSTER_SRAM_LIB) $(abspath $(CLUSTER_TILE_SLOW_LIB)))
	$(call cluster_flow,do-yosys do-1_synth)
	touch $@

# die and macro places from the tile's outline, pins, scan swap, taps and grid
$(CLUSTER_STAMPS)/floorplan.done: $(CLUSTER_STAMPS)/floorplan.want | $(CLUSTER_STAMPS)/synth.done
	$(CLUSTER_PYTHON) flow/cluster/floorplan.py --tile-lef $(CLUSTER_TILE_LEF) --sram-lef $(CLUSTER_SRAM_LEF) \
		--out $(CLUSTER_PLAN)
	$(call cluster_flow,do-floorplan)
	$(call cluster_def,2_floorplan)
	touch $@

# global placement and scan stitch
$(CLUSTER_STAMPS)/gplace.done: $(CLUSTER_STAMPS)/gplace.want | $(CLUSTER_STAMPS)/floorplan.done
	$(call cluster_flow,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call cluster_def,3_3_place_gp)
	touch $@

$(CLUSTER_STAMPS)/place.done: $(CLUSTER_STAMPS)/place.want | $(CLUSTER_STAMPS)/gplace.done
	$(call cluster_flow,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call cluster_def,3_place)
	touch $@

# clock tree, with the SRAMs on the register tree and the port budgets read again
$(CLUSTER_STAMPS)/cts.done: $(CLUSTER_STAMPS)/cts.want | $(CLUSTER_STAMPS)/place.done
	$(call cluster_flow,do-cts)
	$(call cluster_def,4_cts)
	touch $@

# A global route that runs out of tracks anywhere stops the stage, so
# detailed routing starts only from one that fits.
$(CLUSTER_STAMPS)/grt.done: $(CLUSTER_STAMPS)/grt.want | $(CLUSTER_STAMPS)/cts.done
	$(call cluster_flow,do-5_1_grt)
	$(call cluster_def,5_1_grt)
	touch $@

$(CLUSTER_STAMPS)/route.done: $(CLUSTER_STAMPS)/route.want | $(CLUSTER_STAMPS)/grt.done
	$(call cluster_flow,do-5_2_route)
	mv $(CLUSTER_RESULTS)/5_2_route.odb $(CLUSTER_RESULTS)/5_2_route_routed.odb
	touch $@

# hold ECO on the routed layout, then fill
$(CLUSTER_STAMPS)/eco.done: $(CLUSTER_STAMPS)/eco.want | $(CLUSTER_STAMPS)/route.done
	rm -f $(CLUSTER_RESULTS)/5_2_route.odb
	$(call cluster_flow,run,RUN_SCRIPT=$(abspath flow/cluster/eco_hold.tcl) RUN_LOG_NAME_STEM=5_2_route_eco)
	$(call cluster_flow,do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call cluster_def,5_route)
	touch $@

# grid drop, extraction, then the GDS with the tile's and the cells' layouts
$(CLUSTER_STAMPS)/final.done: $(CLUSTER_STAMPS)/final.want | $(CLUSTER_STAMPS)/eco.done
	$(call cluster_flow,do-finish do-gds)
	$(call cluster_def,6_final)
	cp $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER)/6_final.gds
	cp $(CLUSTER_RESULTS)/6_final.v $(CLUSTER)/6_final.v
	touch $@

# Timing views and abstract, one corner a session and from an SDC without
# set_driving_cell, as for the tile.
CLUSTER_VIEWS := $(CLUSTER)/flow/results/asap7/slv_cluster/views
cluster-views: $(CLUSTER_STAMPS)/views.done

$(CLUSTER_STAMPS)/views.done: $(CLUSTER_STAMPS)/final.done
	rm -rf $(CLUSTER_VIEWS) $(CLUSTER)/views
	mkdir -p $(CLUSTER_VIEWS) $(CLUSTER)/views
	cp $(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_RESULTS)/6_final.spef $(CLUSTER_VIEWS)/
	grep -v '^set_driving_cell' $(CLUSTER_RESULTS)/6_final.sdc > $(CLUSTER_VIEWS)/6_final.sdc
	$(call run_flow,$(CLUSTER_CONFIG),$(CLUSTER)/flow,do-generate_abstract,$(CLUSTER_FLOW_VARS) FLOW_VARIANT=views CORNERS=slow)
	$(call run_flow,$(CLUSTER_CONFIG),$(CLUSTER)/flow,do-generate_abstract,$(CLUSTER_FLOW_VARS) FLOW_VARIANT=views CORNERS=typ)
	$(call run_flow,$(CLUSTER_CONFIG),$(CLUSTER)/flow,do-generate_abstract,$(CLUSTER_FLOW_VARS) FLOW_VARIANT=views CORNERS=fast)
	cp $(CLUSTER_VIEWS)/slv_cluster_slow.lib $(CLUSTER_VIEWS)/slv_cluster_typ.lib $(CLUSTER_VIEWS)/slv_cluster_fast.lib \
		$(CLUSTER_VIEWS)/slv_cluster.lef $(CLUSTER)/views/
	touch $@

# clock figures of the latest tree: skew, insertion delay, tiles against the top's registers
cluster-clocks: $(CLUSTER_STAMPS)/cts.done
	$(call cluster_flow,print-SLOW_LIB_FILES) | sed -n 's/^SLOW_LIB_FILES: //p' > $(CLUSTER)/libs.slow
	$(call cluster_flow,print-FAST_LIB_FILES) | sed -n 's/^FAST_LIB_FILES: //p' > $(CLUSTER)/libs.fast
	stage=$$(for s in 6_final 5_route 5_1_grt 4_cts; do [ -f $(CLUSTER_RESULTS)/$$s.odb ] && echo $$s && break; done) && \
	for corner in slow fast; do \
		$(call run_layout_script,flow/cluster/report_clocks.tcl,CLOCK_ODB=$(CLUSTER_RESULTS)/$$stage.odb \
			CLOCK_SDC=$(CLUSTER_SDC) CLOCK_LIBS="$$(cat $(CLUSTER)/libs.$$corner)" \
			CLOCK_TILE_LIB=$(CLUSTER_TILE_RESULTS)/slv_tile_$$corner.lib CLOCK_SPEF=$(CLUSTER_RESULTS)/$$stage.spef \
			CLOCK_PARASITICS=$(CLUSTER_FLOW_HOME)/platforms/asap7/setRC.tcl) | tee $(CLUSTER)/clocks_$$corner.log; \
	done

# placed checks: constraints in both modes, macros, supplies, then the floorplan and scan targets
CLUSTER_LEFS = $(CLUSTER_FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(CLUSTER_FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[RL]_1x_220121a.lef) \
	$(CLUSTER_FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(CLUSTER_SRAM_LEF) $(CLUSTER_TILE_LEF)
CLUSTER_CHECK_VARS = PLATFORM_DIR=$(CLUSTER_FLOW_HOME)/platforms/asap7 CHECK_ODB=$(CLUSTER_RESULTS)/3_place.odb \
	CHECK_PARASITICS=$(CLUSTER_FLOW_HOME)/platforms/asap7/setRC.tcl CHECK_SDC=$(CLUSTER_SDC) \
	CHECK_SLOW_LIBS="$$(cat $(CLUSTER)/libs.slow)" CHECK_FAST_LIBS="$$(cat $(CLUSTER)/libs.fast)" \
	CHECK_ASYNC_INPUTS="rst_n presetn"
cluster-check: $(CLUSTER_STAMPS)/place.done
	$(call cluster_flow,print-SLOW_LIB_FILES) | sed -n 's/^SLOW_LIB_FILES: //p' > $(CLUSTER)/libs.slow
	$(call cluster_flow,print-FAST_LIB_FILES) | sed -n 's/^FAST_LIB_FILES: //p' > $(CLUSTER)/libs.fast
	$(call run_layout_script,flow/common/check_placed.tcl,$(CLUSTER_CHECK_VARS) SIGNOFF_MODE=func) \
		| tee $(CLUSTER)/check_func.log
	$(call run_layout_script,flow/common/check_placed.tcl,$(CLUSTER_CHECK_VARS) SIGNOFF_MODE=shift) \
		| tee $(CLUSTER)/check_shift.log
	$(CLUSTER_PYTHON) scripts/check_floorplan.py --level cluster --def $(CLUSTER)/3_place.def \
		$(addprefix --lef ,$(CLUSTER_LEFS)) --config $(CLUSTER_CONFIG) --limits $(CLUSTER_LIMITS) \
		| tee $(CLUSTER)/check_floorplan.log

CLUSTER_SIGNOFF ?= signoff/slv_cluster.toml
cluster-early: $(CLUSTER_STAMPS)/place.done
	$(SIGNOFF) run $(CLUSTER_SIGNOFF) --early $(CLUSTER)/3_place.def -D tile_views=$(CLUSTER_TILE_RESULTS) \
		--out $(CLUSTER)/early

cluster-picture: $(CLUSTER_STAMPS)/place.done
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CLUSTER_LEFS)" PICTURE_DEF=$(CLUSTER)/3_place.def \
		PICTURE_FILE=$(CLUSTER)/3_place.png openroad -no_splash -exit flow/common/picture.tcl

# The sign-off configuration's bump feed points must be the plan's.
CLUSTER_PLAN_ARGS = --tile-lef $(CLUSTER_TILE_LEF) --sram-lef $(CLUSTER_SRAM_LEF) --out $(CLUSTER_PLAN)
.PHONY: sources-check sources-fault
sources-check:
	$(CLUSTER_PYTHON) flow/cluster/floorplan.py $(CLUSTER_PLAN_ARGS) --check-sources signoff/slv_cluster.toml

# a configuration with one feed point moved must fail
sources-fault:
	mkdir -p $(CLUSTER)/fault
	sed '0,/\["M9", \([0-9.]*\), /s//["M9", 1\1, /' signoff/slv_cluster.toml > $(CLUSTER)/fault/sources.toml
	! cmp -s signoff/slv_cluster.toml $(CLUSTER)/fault/sources.toml
	! $(CLUSTER_PYTHON) flow/cluster/floorplan.py $(CLUSTER_PLAN_ARGS) --check-sources $(CLUSTER)/fault/sources.toml \
		> $(CLUSTER)/fault/sources.log 2>&1
	grep '^SOURCES FAIL' $(CLUSTER)/fault/sources.log

# each planted floorplan fault must be rejected by the floorplan check
floorplan-fault: $(CLUSTER_STAMPS)/place.done
	$(CLUSTER_PYTHON) scripts/floorplan_fault.py --def $(CLUSTER)/3_place.def \
		$(addprefix --lef ,$(CLUSTER_LEFS)) --config $(CLUSTER_CONFIG) --limits $(CLUSTER_LIMITS)

# Hold slack of the routed top before its ECO, by the estimates that the
# repairs before routing use and by extraction, for each endpoint class
.PHONY: cluster-hold-estimate cluster-cells
cluster-hold-estimate: $(CLUSTER_STAMPS)/route.done
	$(call cluster_flow,run,RUN_SCRIPT=$(abspath flow/cluster/hold_estimate.tcl) RUN_LOG_NAME_STEM=hold_estimate \
		HOLD_ESTIMATE_REPORT=$(abspath $(CLUSTER))/hold_estimate.tsv) | tee $(CLUSTER)/hold_estimate.log
	sed -n '/^class /,/^hold estimate:/p' $(CLUSTER)/hold_estimate.log > $(CLUSTER)/hold_estimate.txt

# the top's cells by region, unit and hold class, with their power where
# sign-off has measured it
CLUSTER_POWER ?= build/signoff/slv_cluster/power/instances.tsv
cluster-cells: $(CLUSTER_STAMPS)/final.done
	$(call run_layout_script,scripts/top_cells.tcl,TOP_ODB=$(CLUSTER_RESULTS)/6_final.odb \
		TOP_PLAN=$(CLUSTER_PLAN)/plan.tcl TOP_CELLS=$(CLUSTER)/cells.tsv TOP_MACROS=$(CLUSTER)/macros.tsv) \
		> $(CLUSTER)/cells.log
	$(CLUSTER_PYTHON) scripts/top_cells_summary.py $(CLUSTER)/cells.tsv --plan $(CLUSTER_PLAN)/plan.tcl \
		--macros $(CLUSTER)/macros.tsv $(if $(wildcard $(CLUSTER_POWER)),--power $(CLUSTER_POWER)) \
		| tee $(CLUSTER)/cells.txt

# What the hold check of the trace and event inputs asks of each data path
# at FF, on the final layout
.PHONY: cluster-port-hold
cluster-port-hold: $(CLUSTER_STAMPS)/final.done
	$(call cluster_flow,print-FAST_LIB_FILES) | sed -n 's/^FAST_LIB_FILES: //p' > $(CLUSTER)/libs.fast
	for group in trace:'tr_in_*' event:'ev_valid ev_data*'; do \
		env SIGNOFF_MODE=func TIMING_LIBS="$$(cat $(CLUSTER)/libs.fast)" TIMING_NETLISTS=$(CLUSTER_RESULTS)/6_final.v \
			TIMING_TOP=slv_cluster TIMING_SPEF=$(CLUSTER_RESULTS)/6_final.spef TIMING_SDC=$(CLUSTER_SDC) \
			PORT_HOLD_PORTS="$${group#*:}" PORT_HOLD_REPORT=$(CLUSTER)/port_hold_$${group%%:*}.tsv \
			$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/port_hold.tcl \
			| sed -n '/^clock_gap/,$$p' | tee $(CLUSTER)/port_hold_$${group%%:*}.txt; \
	done
