# Mapusar-SLV synthesis and layout

include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk
-include flow/cluster/cluster.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
export FLOW_HOME

.PHONY: FORCE
FORCE:

# A stage runs again when the content of its inputs changes, not their dates.
# Its hash covers its own inputs and the hash of the stage before it, and its
# stamp file is rewritten only when that hash changes.
file_hash = $(shell { echo '$(1)'; cat $(sort $(2)); } 2>&1 | sha256sum | cut -c1-16)

# stamp, hash
define hash_stamp
$(1).want: FORCE
	@mkdir -p $$(dir $$@)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@
endef

# ---------------------------------------------------------------------------
# solver tile

TILE ?= build/tile
TILE_STAMPS := $(TILE)/stamps
TILE_RTL ?= $(shell $(PYTHON) flow/common/design_files.py designs/slv_tile.json)
TILE_SDC := constraints/slv_tile_func.sdc
TILE_SHIFT_SDC := constraints/slv_tile_shift.sdc
TILE_NETLIST := $(TILE)/synth/slv_tile.v
TILE_RESULTS := $(TILE)/orfs/results/asap7/slv_tile/base
TILE_CONFIG := flow/tile/config.mk
TILE_SIZE := $(TILE)/floorplan/size.mk
# The kit's platform sets DONT_USE_CELLS over the design's own value, so it
# must stand on the command line: the platform's list and DFFHQx4, which has
# no scan twin.
TILE_FLOW_VARS := TILE_NETLIST=$(abspath $(TILE_NETLIST)) FLOORPLAN_SIZE=$(abspath $(TILE_SIZE)) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
TILE_FLOW_FILES := $(TILE_CONFIG) flow/tile/parasitics.tcl tools/tools.mk

TILE_SYNTH_HASH := $(call file_hash,synth,designs/slv_tile.json $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk)
TILE_FLOORPLAN_HASH := $(call file_hash,$(TILE_SYNTH_HASH) $(TILE_FLOW_VARS),$(TILE_FLOW_FILES) flow/tile/floorplan_size.py \
	flow/tile/pdn.tcl flow/common/scan_swap.tcl)
TILE_GPLACE_HASH := $(call file_hash,$(TILE_FLOORPLAN_HASH),flow/tile/stitch.tcl flow/tile/pins.tcl \
	flow/tile/scan_enable.tcl flow/common/scan_stitch.tcl)
TILE_PLACE_HASH := $(call file_hash,$(TILE_GPLACE_HASH),)
TILE_CTS_HASH := $(call file_hash,$(TILE_PLACE_HASH),flow/common/post_cts.tcl)
TILE_ROUTE_HASH := $(call file_hash,$(TILE_CTS_HASH),)
TILE_FINAL_HASH := $(call file_hash,$(TILE_ROUTE_HASH),)

$(eval $(call hash_stamp,$(TILE_STAMPS)/synth,$(TILE_SYNTH_HASH)))
$(eval $(call hash_stamp,$(TILE_STAMPS)/floorplan,$(TILE_FLOORPLAN_HASH)))
$(eval $(call hash_stamp,$(TILE_STAMPS)/gplace,$(TILE_GPLACE_HASH)))
$(eval $(call hash_stamp,$(TILE_STAMPS)/place,$(TILE_PLACE_HASH)))
$(eval $(call hash_stamp,$(TILE_STAMPS)/cts,$(TILE_CTS_HASH)))
$(eval $(call hash_stamp,$(TILE_STAMPS)/route,$(TILE_ROUTE_HASH)))
$(eval $(call hash_stamp,$(TILE_STAMPS)/final,$(TILE_FINAL_HASH)))

tile_flow = $(call run_flow,$(TILE_CONFIG),$(TILE)/orfs,$(1),$(or $(2),$(TILE_FLOW_VARS)))
tile_def = $(call run_layout_script,flow/common/write_def.tcl,DB_FILE=$(TILE_RESULTS)/$(1).odb DEF_FILE=$(TILE)/$(1).def)

.PHONY: tile-synth tile-floorplan tile-gplace tile-place tile-cts tile-route tile-final
tile-synth: $(TILE_STAMPS)/synth.done
tile-floorplan: $(TILE_STAMPS)/floorplan.done
tile-gplace: $(TILE_STAMPS)/gplace.done
tile-place: $(TILE_STAMPS)/place.done
tile-cts: $(TILE_STAMPS)/cts.done
tile-route: $(TILE_STAMPS)/route.done
tile-final: $(TILE_STAMPS)/final.done

# synthesis at the slow corner, then the flow's first database
$(TILE_STAMPS)/synth.done: $(TILE_STAMPS)/synth.want
	rm -rf $(TILE)/synth $(TILE)/orfs
	mkdir -p $(TILE)/synth
	printf '%s\n' $(abspath $(TILE_RTL)) > $(TILE)/synth/files.f
	$(call run_synthesis,slv_tile,$(TILE)/synth,$(TILE_SDC),$(TILE)/synth/files.f)
	$(call tile_flow,do-yosys do-1_synth)
	touch $@

# outline from the synthesized area, scan swap, taps and grid
$(TILE_STAMPS)/floorplan.done: $(TILE_STAMPS)/floorplan.want | $(TILE_STAMPS)/synth.done
	mkdir -p $(TILE)/floorplan
	$(PYTHON) flow/tile/floorplan_size.py $(TILE)/synth/slv_tile.counts $(TILE_SIZE)
	$(call tile_flow,do-floorplan)
	$(call tile_def,2_floorplan)
	touch $@

# first placement, scan stitch, pins, final global placement
$(TILE_STAMPS)/gplace.done: $(TILE_STAMPS)/gplace.want | $(TILE_STAMPS)/floorplan.done
	$(call tile_flow,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call tile_def,3_3_place_gp)
	touch $@

$(TILE_STAMPS)/place.done: $(TILE_STAMPS)/place.want | $(TILE_STAMPS)/gplace.done
	$(call tile_flow,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call tile_def,3_place)
	touch $@

$(TILE_STAMPS)/cts.done: $(TILE_STAMPS)/cts.want | $(TILE_STAMPS)/place.done
	$(call tile_flow,do-cts)
	$(call tile_def,4_cts)
	touch $@

$(TILE_STAMPS)/route.done: $(TILE_STAMPS)/route.want | $(TILE_STAMPS)/cts.done
	$(call tile_flow,do-route)
	$(call tile_def,5_route)
	touch $@

$(TILE_STAMPS)/final.done: $(TILE_STAMPS)/final.want | $(TILE_STAMPS)/route.done
	$(call tile_flow,do-finish do-gds)
	$(call tile_def,6_final)
	cp $(TILE_RESULTS)/6_final.gds $(TILE)/6_final.gds
	touch $@

# Timing views and abstract, one corner a session. Several corners in one
# session give every view the slow clock to output, and a driving cell on the
# clock port is counted into every arc, so the views take the final SDC
# without set_driving_cell.
TILE_VIEWS := $(TILE)/orfs/results/asap7/slv_tile/views
.PHONY: tile-views
tile-views: $(TILE_STAMPS)/views.done

$(TILE_STAMPS)/views.done: $(TILE_STAMPS)/final.done
	rm -rf $(TILE_VIEWS) $(TILE)/views
	mkdir -p $(TILE_VIEWS) $(TILE)/views
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS)/
	grep -v '^set_driving_cell' $(TILE_RESULTS)/6_final.sdc > $(TILE_VIEWS)/6_final.sdc
	$(call tile_flow,do-generate_abstract,$(TILE_FLOW_VARS) FLOW_VARIANT=views CORNERS=slow)
	$(call tile_flow,do-generate_abstract,$(TILE_FLOW_VARS) FLOW_VARIANT=views CORNERS=typ)
	$(call tile_flow,do-generate_abstract,$(TILE_FLOW_VARS) FLOW_VARIANT=views CORNERS=fast)
	cp $(TILE_VIEWS)/slv_tile_slow.lib $(TILE_VIEWS)/slv_tile_typ.lib $(TILE_VIEWS)/slv_tile_fast.lib \
		$(TILE_VIEWS)/slv_tile.lef $(TILE)/views/
	cp $(TILE)/views/* $(TILE_RESULTS)/
	touch $@

# placed checks: constraints in both modes, macros, supplies
TILE_CHECK_VARS = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CHECK_LEVEL=flow/tile/check_tile.tcl \
	CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_PARASITICS=flow/tile/parasitics.tcl \
	CHECK_SLOW_LIBS="$$(cat $(TILE)/libs.slow)" CHECK_FAST_LIBS="$$(cat $(TILE)/libs.fast)"
.PHONY: tile-check
tile-check: $(TILE_STAMPS)/gplace.done
	$(call tile_flow,print-SLOW_LIB_FILES) | sed -n 's/^SLOW_LIB_FILES: //p' > $(TILE)/libs.slow
	$(call tile_flow,print-FAST_LIB_FILES) | sed -n 's/^FAST_LIB_FILES: //p' > $(TILE)/libs.fast
	$(call run_layout_script,flow/common/check_placed.tcl,$(TILE_CHECK_VARS) CHECK_SDC=$(TILE_SDC)) \
		| tee $(TILE)/check_func.log
	$(call run_layout_script,flow/common/check_placed.tcl,$(TILE_CHECK_VARS) CHECK_SDC=$(TILE_SHIFT_SDC)) \
		| tee $(TILE)/check_shift.log

# The placed netlist against the RTL, with scan shift held off
.PHONY: tile-equiv
tile-equiv: tile-check
	$(call run_layout_script,flow/common/netlist.tcl,DB_FILE=$(TILE_RESULTS)/3_3_place_gp.odb \
		NETLIST_FILE=$(TILE)/3_3_place_gp.v REMOVE_PORTS='scan_out*')
	$(call run_equivalence,slv_tile,$(TILE)/equiv,$(TILE)/3_3_place_gp.v,$(TILE)/synth/stages,\
		$(TILE)/libs.slow,$(TILE)/synth/files.f,scan_en=0 scan_out=-)

.PHONY: tile-early tile-signoff
tile-early: $(TILE_STAMPS)/gplace.done
	$(SIGNOFF) run signoff/slv_tile.toml --early $(TILE)/3_3_place_gp.def

tile-signoff: $(TILE_STAMPS)/final.done
	$(SIGNOFF) run signoff/slv_tile.toml

# picture of the latest DEF
TILE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
.PHONY: tile-picture
tile-picture:
	def=$$(ls -t $(TILE)/*.def | head -1) && \
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TILE_LEFS)" PICTURE_DEF=$$def PICTURE_FILE=$${def%.def}.png \
		openroad -no_splash -exit flow/common/picture.tcl

# ---------------------------------------------------------------------------
# floorplan and scan targets of the placed tile
.PHONY: tile-floorplan-check
tile-floorplan-check: $(TILE_STAMPS)/gplace.done
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(TILE)/3_3_place_gp.def \
		$(addprefix --lef ,$(TILE_LEFS)) --config $(TILE_CONFIG) --limits signoff/slv_tile.limits.toml

# ---------------------------------------------------------------------------
# continuous integration: the tile through global placement

.PHONY: ci-flow ci
ci-flow: tools-check tile-check tile-equiv

ci:
	scripts/ci.sh

# ---------------------------------------------------------------------------
# project checks

CHECKS ?= build/checks
TIMER ?= sta
TILE_TIMING = TIMING_NETLISTS=$(TILE_RESULTS)/6_final.v TIMING_TOP=slv_tile TIMING_SPEF=$(TILE_RESULTS)/6_final.spef
CLUSTER_FINAL := $(CLUSTER_RESULTS)/6_final
timing_script = env $(1) $(TIMER) -no_splash -exit $(2)

.PHONY: check-libs tile-round-trip tile-round-trip-fault tile-clock-report cluster-clock-report clock-report-fault
.PHONY: flat-timing flat-timing-fault cell-mix cell-mix-fault

# the kit's libraries of each corner, as the flow lists them
check-libs:
	mkdir -p $(CHECKS)
	$(call tile_flow,print-SLOW_LIB_FILES) | sed -n 's/^SLOW_LIB_FILES: //p' > $(CHECKS)/libs.slow
	$(call tile_flow,print-FAST_LIB_FILES) | sed -n 's/^FAST_LIB_FILES: //p' > $(CHECKS)/libs.fast
	test -s $(CHECKS)/libs.slow && test -s $(CHECKS)/libs.fast

tile-round-trip: $(TILE_STAMPS)/final.done check-libs
	$(call timing_script,TIMING_LIBS="$$(cat $(CHECKS)/libs.slow)" $(TILE_TIMING) TIMING_SDC=$(TILE_SDC) \
		ROUND_TRIP_REPORT=$(TILE)/round_trip.rpt,scripts/round_trip.tcl) | tee $(CHECKS)/round_trip.log

# Each bad input must fail: a clock 50 ps faster than the P stage allows, and
# a netlist whose M2 registers are renamed, so that M1 and M2 find none.
tile-round-trip-fault: $(TILE_STAMPS)/final.done check-libs
	mkdir -p $(CHECKS)/fault
	sed 's/^set period 1250$$/set period 1200/' $(TILE_SDC) > $(CHECKS)/fault/slv_tile_fast_clock.sdc
	! $(call timing_script,TIMING_LIBS="$$(cat $(CHECKS)/libs.slow)" $(TILE_TIMING) \
		TIMING_SDC=$(CHECKS)/fault/slv_tile_fast_clock.sdc ROUND_TRIP_REPORT=$(CHECKS)/fault/round_trip_clock.rpt,\
		scripts/round_trip.tcl) > $(CHECKS)/fault/round_trip_clock.log
	grep '^FAIL P: slack' $(CHECKS)/fault/round_trip_clock.log
	sed 's/m2_\(direct\|destination\|use_\|write\)/held_\1/g; s/stage_row/held_row/g' $(TILE_RESULTS)/6_final.v > $(CHECKS)/fault/slv_tile_renamed.v
	sed 's/m2_\(direct\|destination\|use_\|write\)/held_\1/g; s/stage_row/held_row/g' $(TILE_RESULTS)/6_final.spef > $(CHECKS)/fault/slv_tile_renamed.spef
	! $(call timing_script,TIMING_LIBS="$$(cat $(CHECKS)/libs.slow)" TIMING_NETLISTS=$(CHECKS)/fault/slv_tile_renamed.v \
		TIMING_TOP=slv_tile TIMING_SPEF=$(CHECKS)/fault/slv_tile_renamed.spef TIMING_SDC=$(TILE_SDC) \
		ROUND_TRIP_REPORT=$(CHECKS)/fault/round_trip_renamed.rpt,scripts/round_trip.tcl) > $(CHECKS)/fault/round_trip_renamed.log
	grep '^FAIL M1: no registers' $(CHECKS)/fault/round_trip_renamed.log
	@echo "round trip: both bad inputs rejected"

# clock insertion delay and skew at the slow and the fast corner
tile-clock-report: $(TILE_STAMPS)/final.done check-libs
	for corner in slow fast; do \
		$(call timing_script,TIMING_LIBS="$$(cat $(CHECKS)/libs.$$corner)" $(TILE_TIMING) TIMING_SDC=$(TILE_SDC) \
			CLOCK_CORNER=$$corner CLOCK_REPORT=$(CHECKS)/tile_clock_$$corner.rpt,scripts/clock_report.tcl) || exit 1; \
	done
	cat $(CHECKS)/tile_clock_slow.rpt $(CHECKS)/tile_clock_fast.rpt > $(TILE)/clock.rpt

CLUSTER_FLAT = TIMING_NETLISTS="$(CLUSTER_FINAL).v $(TILE_RESULTS)/6_final.v" TIMING_TOP=slv_cluster \
	TIMING_SPEF=$(CLUSTER_FINAL).spef TIMING_BLOCK=slv_tile TIMING_SDC=$(CLUSTER_SDC) SIGNOFF_MODE=func

# The cluster's clocks come from the functional sessions of the flat timing.
cluster-clock-report: flat-timing

# A copy of the tile's parasitics without one clock leaf must fail both reports.
$(CHECKS)/fault/slv_tile_cut.spef: $(TILE_RESULTS)/6_final.spef
	mkdir -p $(dir $@)
	awk -v net=clknet_leaf_10_clk '$$1 == "*NAME_MAP" { mapping = 1 } mapping && $$2 == net { id = $$1 } \
		/^\*D_NET/ && $$2 == id { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' $< > $@
	! cmp -s $< $@

clock-report-fault: $(CHECKS)/fault/slv_tile_cut.spef check-libs
	! $(call timing_script,TIMING_LIBS="$$(cat $(CHECKS)/libs.slow)" TIMING_NETLISTS=$(TILE_RESULTS)/6_final.v \
		TIMING_TOP=slv_tile TIMING_SPEF=$< TIMING_SDC=$(TILE_SDC) CLOCK_CORNER=slow \
		CLOCK_REPORT=$(CHECKS)/fault/clock_cut.rpt,scripts/clock_report.tcl) > $(CHECKS)/fault/clock_cut.log 2>&1
	grep 'timing: 1 loaded nets without parasitics' $(CHECKS)/fault/clock_cut.log

# setup at the slow corner and hold at the fast one, flat and on the tile's views,
# with the clocks at both corners
FLAT_TIMING_FILES = CLUSTER_NETLIST=$(CLUSTER_FINAL).v CLUSTER_SPEF=$(CLUSTER_FINAL).spef \
	TILE_NETLIST=$(TILE_RESULTS)/6_final.v SLOW_LIBS="$$(cat $(CHECKS)/libs.slow)" FAST_LIBS="$$(cat $(CHECKS)/libs.fast)" \
	TILE_SLOW_VIEW=$(CLUSTER_TILE_SLOW_LIB) TILE_FAST_VIEW=$(CLUSTER_TILE_FAST_LIB) SRAM_LIB=$(CLUSTER_SRAM_LIB) TIMER=$(TIMER)
flat-timing: $(CLUSTER_FINAL).v $(CLUSTER_FINAL).spef $(TILE_STAMPS)/final.done check-libs
	env $(FLAT_TIMING_FILES) scripts/flat_timing.sh $(CHECKS)/flat $(CLUSTER)/flat_timing.rpt $(TILE_RESULTS)/6_final.spef \
		$(CLUSTER)/clock.rpt

# the same cut in every tile copy, in one flat session
flat-timing-fault: $(CLUSTER_FINAL).v $(CLUSTER_FINAL).spef $(CHECKS)/fault/slv_tile_cut.spef check-libs
	! $(call timing_script,TIMING_LIBS="$$(cat $(CHECKS)/libs.slow) $(CLUSTER_SRAM_LIB)" $(CLUSTER_FLAT) \
		TIMING_BLOCK_SPEF=$(CHECKS)/fault/slv_tile_cut.spef FLAT_VIEW=flat FLAT_CHECK=setup FLAT_TILES=12 \
		FLAT_RESULT=$(CHECKS)/fault/flat_cut.rpt,scripts/flat_timing.tcl) > $(CHECKS)/fault/flat_cut.log 2>&1
	grep 'timing: 12 loaded nets without parasitics' $(CHECKS)/fault/flat_cut.log

# threshold flavours and utilization of each routed level
cell-mix: $(TILE_STAMPS)/final.done $(CLUSTER)/6_final.def
	$(PYTHON) scripts/cell_mix.py --def $(TILE)/6_final.def $(addprefix --lef ,$(TILE_LEFS)) | tee $(TILE)/cell_mix.rpt
	$(PYTHON) scripts/cell_mix.py --def $(CLUSTER)/6_final.def $(addprefix --lef ,$(CLUSTER_LEFS)) | tee $(CLUSTER)/cell_mix.rpt

# without the SLVT cells' LEF the tile must fail
cell-mix-fault: $(TILE_STAMPS)/final.done
	mkdir -p $(CHECKS)/fault
	! $(PYTHON) scripts/cell_mix.py --def $(TILE)/6_final.def $(addprefix --lef ,$(filter-out %_SL_1x_220121a.lef,$(TILE_LEFS))) \
		> $(CHECKS)/fault/cell_mix.log
	grep 'CELL MIX FAIL' $(CHECKS)/fault/cell_mix.log

.PHONY: clean
clean:
	rm -rf $(TILE)

# ---------------------------------------------------------------------------
# hand-off views of both levels, and their sign-off

HANDOFF := build/handoff

# level, GDS, views folder, flow results folder
define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(2) $(HANDOFF)/$(1)/$(1).gds
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typ.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/
	cp $(4)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(4)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(4)/6_final.sdc $(HANDOFF)/$(1)/$(1).sdc
endef

.PHONY: handoff signoff
handoff: tile-views cluster-views
	$(call handoff_level,slv_tile,$(TILE)/6_final.gds,$(TILE)/views,$(TILE_RESULTS))
	$(call handoff_level,slv_cluster,$(CLUSTER)/6_final.gds,$(CLUSTER)/views,$(CLUSTER_RESULTS))

# Both levels are rebuilt to GDS and views first. The top's run reads the
# tile's verdict, so the tile goes first. Every step runs even when an
# earlier one fails, and the target fails if any does.
PROJECT_CHECKS := tile-round-trip tile-clock-report flat-timing reset-check scan-shift-tile \
	scan-shift-cluster cell-mix
signoff: handoff
	status=0; \
	$(SIGNOFF) run signoff/slv_tile.toml || status=1; \
	$(SIGNOFF) run signoff/slv_cluster.toml || status=1; \
	for check in $(PROJECT_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# pictures for the documents, drawn from the placed layouts and scaled down

.PHONY: doc-pictures
doc-pictures: cluster-picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TILE_LEFS)" PICTURE_DEF=$(TILE)/3_3_place_gp.def \
		PICTURE_FILE=$(TILE)/3_3_place_gp.png openroad -no_splash -exit flow/common/picture.tcl
	mkdir -p doc/images
	convert $(CLUSTER)/3_place.png -resize 1200x doc/images/slv_cluster_placed.png
	convert $(TILE)/3_3_place_gp.png -resize 500x doc/images/slv_tile_placed.png
