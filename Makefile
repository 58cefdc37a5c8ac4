# Mapusar-SLV synthesis and layout

include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk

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
TILE_SDC ?= constraints/slv_tile_func.sdc
TILE_SHIFT_SDC ?= constraints/slv_tile_shift.sdc
TILE_SDC_STEM ?= constraints/slv_tile_
TILE_NETLIST := $(TILE)/synth/slv_tile.v
TILE_RESULTS := $(TILE)/orfs/results/asap7/slv_tile/base
TILE_CONFIG ?= flow/tile/config.mk
# width and height of a fixed outline, in place of one sized from synthesis
TILE_OUTLINE ?=
TILE_LIMITS ?= signoff/slv_tile.limits.toml
TILE_SIZE := $(TILE)/floorplan/size.mk
# The kit's platform sets DONT_USE_CELLS over the design's own value, so it
# must stand on the command line: the platform's list and DFFHQx4, which has
# no scan twin.
TILE_FLOW_VARS := TILE_NETLIST=$(abspath $(TILE_NETLIST)) FLOORPLAN_SIZE=$(abspath $(TILE_SIZE)) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
TILE_FLOW_FILES := $(sort $(TILE_CONFIG) flow/tile/config.mk) flow/tile/parasitics.tcl tools/tools.mk \
	tools/hooks/layout_settings.tcl

TILE_SYNTH_HASH := $(call file_hash,synth,designs/slv_tile.json $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk)
TILE_FLOORPLAN_HASH := $(call file_hash,$(TILE_SYNTH_HASH) $(TILE_FLOW_VARS) $(TILE_OUTLINE),$(TILE_FLOW_FILES) \
	flow/tile/floorplan_size.py \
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
	$(PYTHON) flow/tile/floorplan_size.py $(TILE)/synth/slv_tile.counts $(TILE_SIZE) $(if $(TILE_OUTLINE),--die $(TILE_OUTLINE))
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

# The top's stages key on this hash, not on the views' content: make takes
# every hash when it reads its files, before the tile's views exist.
TILE_VIEWS_HASH := $(call file_hash,$(TILE_FINAL_HASH),)

# The top and its ECO revision read the tile's views, so they come after it.
-include flow/cluster/cluster.mk
-include flow/eco/eco.mk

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
# The early run has a folder of its own, since a run empties its folder and
# the tops read the tile's full run from build/signoff.
TILE_SIGNOFF ?= signoff/slv_tile.toml
tile-early: $(TILE_STAMPS)/gplace.done
	$(SIGNOFF) run $(TILE_SIGNOFF) --early $(TILE)/3_3_place_gp.def --out $(TILE)/early

tile-signoff: $(TILE_STAMPS)/final.done
	$(SIGNOFF) run $(TILE_SIGNOFF)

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
		$(addprefix --lef ,$(TILE_LEFS)) --config $(TILE_CONFIG) --limits $(TILE_LIMITS)

# ---------------------------------------------------------------------------
# continuous integration: the tile through global placement

.PHONY: ci-flow ci
ci-flow: tools-check tile-check tile-equiv

ci:
	scripts/ci.sh

# ---------------------------------------------------------------------------
# project checks

CHECKS ?= build/checks
# The checks read the routed tile once it is final. An ECO revision's tile is
# built ahead of its checks, which then run with TILE_READY empty.
TILE_READY ?= $(TILE_STAMPS)/final.done
TILE_TIMING = TIMING_NETLISTS=$(TILE_RESULTS)/6_final.v TIMING_TOP=slv_tile TIMING_SPEF=$(TILE_RESULTS)/6_final.spef
CLUSTER_FINAL ?= $(CLUSTER_RESULTS)/6_final
CHECK_TOP ?= $(CLUSTER)
timing_script = env $(1) $(TIMER) -no_splash -exit $(2)

.PHONY: check-libs tile-round-trip tile-round-trip-fault tile-clock-report cluster-clock-report clock-report-fault
.PHONY: flat-timing flat-timing-fault cell-mix cell-mix-fault

# the kit's libraries of each corner, as the flow lists them
check-libs:
	mkdir -p $(CHECKS)
	$(call tile_flow,print-SLOW_LIB_FILES) | sed -n 's/^SLOW_LIB_FILES: //p' > $(CHECKS)/libs.slow
	$(call tile_flow,print-FAST_LIB_FILES) | sed -n 's/^FAST_LIB_FILES: //p' > $(CHECKS)/libs.fast
	test -s $(CHECKS)/libs.slow && test -s $(CHECKS)/libs.fast

# The document names the commit it was made from, and says so when the
# sources held uncommitted changes. Every round-trip document is left out of
# that test, since each is rewritten by the runs of the other tiles.
ROUND_TRIP_GENERATED := ':(exclude)doc/tile_round_trip.rst' ':(exclude)doc/tile_round_trip_900.rst' \
	':(exclude)doc/tile_round_trip_eco3.rst' ':(exclude)doc/tile_round_trip_900_eco3.rst'
ROUND_TRIP_DOC ?= doc/tile_round_trip.rst
ROUND_TRIP_TARGET ?= tile-round-trip
ROUND_TRIP_BENCH ?= $(SIM_DIR)/slv_tile_tb.round_trip.log

# corner, timing variables, step, output stem
round_trip_timing = $(call timing_script,TIMING_LIBS="$$(cat $(CHECKS)/libs.$(1))" $(2) ROUND_TRIP_STEP=$(3) \
	ROUND_TRIP_REPORT=$(strip $(4)).rpt ROUND_TRIP_RESULT=$(strip $(4)).result,scripts/round_trip.tcl)

# setup result, hold result, bench log, document
round_trip_document = $(call timing_script,ROUND_TRIP_STEP=document ROUND_TRIP_TARGET=$(ROUND_TRIP_TARGET) \
	ROUND_TRIP_SETUP=$(strip $(1)) \
	ROUND_TRIP_HOLD=$(strip $(2)) ROUND_TRIP_BENCH=$(strip $(3)) ROUND_TRIP_DOC=$(strip $(4)) \
	ROUND_TRIP_SOURCE="$$source",scripts/round_trip.tcl)

tile-round-trip: $(TILE_READY) check-libs $(ROUND_TRIP_BENCH)
	$(call round_trip_timing,slow,$(TILE_TIMING) TIMING_SDC=$(TILE_SDC),setup,$(TILE)/round_trip_setup) \
		| tee $(CHECKS)/round_trip_setup.log
	$(call round_trip_timing,fast,$(TILE_TIMING) TIMING_SDC=$(TILE_SDC),hold,$(TILE)/round_trip_hold) \
		| tee $(CHECKS)/round_trip_hold.log
	commit=$$(git rev-parse --short HEAD); changes=$$(git status --porcelain -- . $(ROUND_TRIP_GENERATED)); \
	if [ -z "$$changes" ]; then source="commit $$commit, clean tree"; \
	else source="commit $$commit with uncommitted changes"; fi; \
	$(call round_trip_document,$(TILE)/round_trip_setup.result,$(TILE)/round_trip_hold.result,$(ROUND_TRIP_BENCH),\
		$(ROUND_TRIP_DOC)) | tee $(CHECKS)/round_trip.log

# Each bad input must fail: a clock of 1000 ps, shorter than the P, M2 and A
# stages need; a hold uncertainty of 300 ps, above every stage's hold slack at
# FF; a netlist whose M2 registers are renamed, so that M1 and M2 find none;
# and bench logs without the figure or with a round trip of 6 cycles.
tile-round-trip-fault: $(TILE_READY) check-libs
	mkdir -p $(CHECKS)/fault
	rm -f $(CHECKS)/fault/round_trip_*
	sed 's/^set period [0-9]*$$/set period 1000/' $(TILE_SDC) > $(CHECKS)/fault/slv_tile_fast_clock.sdc
	! cmp -s $(TILE_SDC) $(CHECKS)/fault/slv_tile_fast_clock.sdc
	! $(call round_trip_timing,slow,$(TILE_TIMING) TIMING_SDC=$(CHECKS)/fault/slv_tile_fast_clock.sdc,setup,\
		$(CHECKS)/fault/round_trip_clock) > $(CHECKS)/fault/round_trip_clock.log
	grep '^FAIL [A-Z][A-Z0-9 ]*: setup slack' $(CHECKS)/fault/round_trip_clock.log
	sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 300 /' $(TILE_SDC) \
		> $(CHECKS)/fault/slv_tile_hold.sdc
	! cmp -s $(TILE_SDC) $(CHECKS)/fault/slv_tile_hold.sdc
	! $(call round_trip_timing,fast,$(TILE_TIMING) TIMING_SDC=$(CHECKS)/fault/slv_tile_hold.sdc,hold,\
		$(CHECKS)/fault/round_trip_hold) > $(CHECKS)/fault/round_trip_hold.log
	grep '^FAIL [A-Z][A-Za-z0-9 ]*: hold slack' $(CHECKS)/fault/round_trip_hold.log
	sed 's/m2_\(direct\|destination\|use_\|write\)/held_\1/g; s/stage_row/held_row/g' $(TILE_RESULTS)/6_final.v > $(CHECKS)/fault/slv_tile_renamed.v
	sed 's/m2_\(direct\|destination\|use_\|write\)/held_\1/g; s/stage_row/held_row/g' $(TILE_RESULTS)/6_final.spef > $(CHECKS)/fault/slv_tile_renamed.spef
	! $(call round_trip_timing,slow,TIMING_NETLISTS=$(CHECKS)/fault/slv_tile_renamed.v TIMING_TOP=slv_tile \
		TIMING_SPEF=$(CHECKS)/fault/slv_tile_renamed.spef TIMING_SDC=$(TILE_SDC),setup,\
		$(CHECKS)/fault/round_trip_renamed) > $(CHECKS)/fault/round_trip_renamed.log
	grep '^FAIL M1: no registers' $(CHECKS)/fault/round_trip_renamed.log
	printf 'FIGURE round_trip_cycles\nBENCH PASS\n' > $(CHECKS)/fault/bench_no_figure.log
	source=fault; ! $(call round_trip_document,$(CHECKS)/fault/round_trip_renamed.result,\
		$(CHECKS)/fault/round_trip_hold.result,$(CHECKS)/fault/bench_no_figure.log,\
		$(CHECKS)/fault/round_trip_missing.rst) > $(CHECKS)/fault/round_trip_missing.log
	grep '^FAIL bench: no round_trip_cycles' $(CHECKS)/fault/round_trip_missing.log
	grep '^FAIL M2: no setup path' $(CHECKS)/fault/round_trip_missing.log
	grep '^FAIL [A-Z][A-Za-z0-9 ]*: hold slack' $(CHECKS)/fault/round_trip_missing.log
	test ! -e $(CHECKS)/fault/round_trip_missing.rst
	printf 'FIGURE round_trip_cycles 6\nBENCH PASS\n' > $(CHECKS)/fault/bench_six.log
	source=fault; ! $(call round_trip_document,$(CHECKS)/fault/round_trip_clock.result,\
		$(CHECKS)/fault/round_trip_hold.result,$(CHECKS)/fault/bench_six.log,\
		$(CHECKS)/fault/round_trip_six.rst) > $(CHECKS)/fault/round_trip_six.log
	grep '^FAIL bench: 6 cycles against 5 timed' $(CHECKS)/fault/round_trip_six.log
	grep '^FAIL [A-Z][A-Z0-9 ]*: setup slack' $(CHECKS)/fault/round_trip_six.log
	@echo "round trip: every bad input rejected"

# clock insertion delay and skew at the slow and the fast corner
tile-clock-report: $(TILE_READY) check-libs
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
	TILE_SLOW_VIEW=$(CLUSTER_TILE_SLOW_LIB) TILE_FAST_VIEW=$(CLUSTER_TILE_FAST_LIB) SRAM_LIB=$(CLUSTER_SRAM_LIB) TIMER=$(TIMER) \
	FLAT_SDC=$(CLUSTER_SDC)
flat-timing: $(CLUSTER_FINAL).v $(CLUSTER_FINAL).spef $(TILE_READY) check-libs
	env $(FLAT_TIMING_FILES) scripts/flat_timing.sh $(CHECKS)/flat $(CHECK_TOP)/flat_timing.rpt $(TILE_RESULTS)/6_final.spef \
		$(CHECK_TOP)/clock.rpt

# the same cut in every tile copy, in one flat session
flat-timing-fault: $(CLUSTER_FINAL).v $(CLUSTER_FINAL).spef $(CHECKS)/fault/slv_tile_cut.spef check-libs
	! $(call timing_script,TIMING_LIBS="$$(cat $(CHECKS)/libs.slow) $(CLUSTER_SRAM_LIB)" $(CLUSTER_FLAT) \
		TIMING_BLOCK_SPEF=$(CHECKS)/fault/slv_tile_cut.spef FLAT_VIEW=flat FLAT_CHECK=setup FLAT_TILES=12 \
		FLAT_RESULT=$(CHECKS)/fault/flat_cut.rpt,scripts/flat_timing.tcl) > $(CHECKS)/fault/flat_cut.log 2>&1
	grep 'timing: 12 loaded nets without parasitics' $(CHECKS)/fault/flat_cut.log

# the core clock's budgets taken against a register of the first tile copy
.PHONY: flat-reference-fault
flat-reference-fault: $(CLUSTER_FINAL).v $(CLUSTER_FINAL).spef $(TILE_READY) check-libs
	mkdir -p $(CHECKS)/fault
	sed 's#\[at_mean_arrival $$core_clock\]#[lindex [lmap pin [all_registers -rise_clock $$core_clock -clock_pins] {if {[string match u_tile_0/* [get_full_name $$pin]]} {list -clock $$core_clock -reference_pin $$pin} else continue}] 0]#' \
		$(CLUSTER_SDC) > $(CHECKS)/fault/slv_cluster_tile_reference.sdc
	! cmp -s $(CLUSTER_SDC) $(CHECKS)/fault/slv_cluster_tile_reference.sdc
	! $(call timing_script,TIMING_LIBS="$$(cat $(CHECKS)/libs.slow) $(CLUSTER_SRAM_LIB)" $(CLUSTER_FLAT) \
		TIMING_SDC=$(CHECKS)/fault/slv_cluster_tile_reference.sdc TIMING_BLOCK_SPEF=$(TILE_RESULTS)/6_final.spef \
		FLAT_VIEW=flat FLAT_CHECK=setup FLAT_TILES=12 FLAT_RESULT=$(CHECKS)/fault/flat_reference.rpt,scripts/flat_timing.tcl) \
		> $(CHECKS)/fault/flat_reference.log 2>&1
	grep '^FAIL core_clk port budget against u_tile_0/.*, a register of u_tile_0$$' $(CHECKS)/fault/flat_reference.log

# threshold flavours and utilization of each routed level
cell-mix: $(TILE_READY) $(CHECK_TOP)/6_final.def
	$(PYTHON) scripts/cell_mix.py --def $(TILE)/6_final.def $(addprefix --lef ,$(TILE_LEFS)) | tee $(TILE)/cell_mix.rpt
	$(PYTHON) scripts/cell_mix.py --def $(CHECK_TOP)/6_final.def $(addprefix --lef ,$(CLUSTER_LEFS)) | tee $(CHECK_TOP)/cell_mix.rpt

# Static drop of both levels at each tile, from the sign-off runs of the top
# and of its tile. A limit below the drop must fail.
IR_TOP_RUN ?= build/signoff/slv_cluster
IR_TILE_RUN ?= build/signoff/slv_tile
.PHONY: ir-combined ir-combined-fault
ir-combined:
	$(PYTHON) scripts/combined_ir.py --top-run $(IR_TOP_RUN) --tile-run $(IR_TILE_RUN) | tee $(CHECK_TOP)/combined_ir.txt

ir-combined-fault:
	! $(PYTHON) scripts/combined_ir.py --top-run $(IR_TOP_RUN) --tile-run $(IR_TILE_RUN) --limit 1.0 \
		> $(CHECK_TOP)/combined_ir_fault.txt
	grep '^COMBINED IR FAIL' $(CHECK_TOP)/combined_ir_fault.txt

# Coupling of the trace bus, which runs unbuffered through the channels. The
# router repairs no crosstalk and sign-off measures none, so this is a report
# for chip integration, not a check.
.PHONY: coupling-report
coupling-report: $(CLUSTER_FINAL).spef
	$(PYTHON) scripts/coupling_report.py --spef $< --nets '^tr_(in|out)_data' --count 12 | tee $(CLUSTER)/coupling.rpt

# Without the SLVT cells' LEF the tile must fail, and so must it against an
# SLVT limit below its share.
cell-mix-fault: $(TILE_READY)
	mkdir -p $(CHECKS)/fault
	! $(PYTHON) scripts/cell_mix.py --def $(TILE)/6_final.def $(addprefix --lef ,$(filter-out %_SL_1x_220121a.lef,$(TILE_LEFS))) \
		> $(CHECKS)/fault/cell_mix.log
	grep 'CELL MIX FAIL: masters missing' $(CHECKS)/fault/cell_mix.log
	! $(PYTHON) scripts/cell_mix.py --def $(TILE)/6_final.def $(addprefix --lef ,$(TILE_LEFS)) --max-slvt 1 \
		> $(CHECKS)/fault/cell_mix_slvt.log
	grep 'CELL MIX FAIL: SLVT' $(CHECKS)/fault/cell_mix_slvt.log

.PHONY: clean
clean:
	rm -rf $(TILE)

# ---------------------------------------------------------------------------
# hand-off views of both levels, and their sign-off

# make handoff packs the routed results as they stand, and make signoff
# rebuilds both levels first.
HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := slv_tile slv_cluster
HANDOFF_MODES := func shift

# level, GDS, views folder, routed results
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(2)
$(HANDOFF)/$(1)/$(1).lef: $(3)/$(1).lef
$(HANDOFF)/$(1)/$(1)_slow.lib: $(3)/$(1)_slow.lib
$(HANDOFF)/$(1)/$(1)_typ.lib: $(3)/$(1)_typ.lib
$(HANDOFF)/$(1)/$(1)_fast.lib: $(3)/$(1)_fast.lib
$(HANDOFF)/$(1)/$(1).v: $(4)/6_final.v
$(HANDOFF)/$(1)/$(1).spef: $(4)/6_final.spef
HANDOFF_COPIES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _slow.lib _typ.lib _fast.lib .v .spef)
endef
$(eval $(call handoff_copies,slv_tile,$(TILE)/6_final.gds,$(TILE)/views,$(TILE_RESULTS)))
# The top's views are those of the ECO revision, release 1.2.
HANDOFF_CLUSTER ?= $(ECO)
HANDOFF_CLUSTER_RESULTS ?= $(ECO_RESULTS)
$(eval $(call handoff_copies,slv_cluster,$(HANDOFF_CLUSTER)/6_final.gds,$(HANDOFF_CLUSTER)/views,$(HANDOFF_CLUSTER_RESULTS)))

$(HANDOFF_COPIES):
	mkdir -p $(@D)
	cp $< $@

# Constraints of each mode, as the timer writes them once the routed level,
# its parasitics and its clock tree are read, so that every budget stands as
# a plain value on a reference register. Each corner's libraries are those
# the level's flow lists, with the macros' views.

# work stem, design config, flow variables
define handoff_libraries
	mkdir -p $(HANDOFF_WORK)
	for corner in SLOW TYP FAST; do \
		$(call run_flow,$(2),$(HANDOFF_WORK)/flow,print-$${corner}_LIB_FILES,$(3)) \
			| sed -n "s/^$${corner}_LIB_FILES: //p" > $(1).$${corner}; \
		test -s $(1).$${corner}; \
	done
endef

# work stem, level, netlist, parasitics
handoff_timing = SLOW_LIBS="$$(cat $(1).SLOW)" TYP_LIBS="$$(cat $(1).TYP)" FAST_LIBS="$$(cat $(1).FAST)" \
	TIMING_NETLISTS=$(strip $(3)) TIMING_TOP=$(2) TIMING_SPEF=$(strip $(4))
TILE_HANDOFF_TIMING = $(call handoff_timing,$(1),slv_tile,$(TILE_RESULTS)/6_final.v,$(TILE_RESULTS)/6_final.spef)
CLUSTER_HANDOFF_TIMING = $(call handoff_timing,$(1),slv_cluster,$(HANDOFF_CLUSTER_RESULTS)/6_final.v,\
	$(HANDOFF_CLUSTER_RESULTS)/6_final.spef) HANDOFF_ASYNC_INPUTS="rst_n presetn"

# timing variables, work stem
handoff_write = env $(1) HANDOFF_SDC=$(2).sdc HANDOFF_SLACK=$(2).slack $(TIMER) -no_splash -exit \
	scripts/handoff_sdc.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# timing variables, SDC, slack record of its writing session
handoff_check = env $(1) HANDOFF_SDC=$(strip $(2)) HANDOFF_SLACK=$(strip $(3)) $(TIMER) -no_splash -exit \
	scripts/check_handoff_sdc.tcl

HANDOFF_SCRIPTS := scripts/handoff_sdc.tcl scripts/check_handoff_sdc.tcl scripts/handoff_common.tcl \
	scripts/timing_common.tcl

$(HANDOFF)/slv_tile/slv_tile_%.sdc: $(TILE_SDC_STEM)%.sdc $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef \
		$(HANDOFF_SCRIPTS)
	$(call handoff_libraries,$(HANDOFF_WORK)/slv_tile_$*,$(TILE_CONFIG),$(TILE_FLOW_VARS))
	$(call handoff_write,$(call TILE_HANDOFF_TIMING,$(HANDOFF_WORK)/slv_tile_$*) TIMING_SDC=$<,$(HANDOFF_WORK)/slv_tile_$*)
	$(call handoff_check,$(call TILE_HANDOFF_TIMING,$(HANDOFF_WORK)/slv_tile_$*),$(HANDOFF_WORK)/slv_tile_$*.sdc,\
		$(HANDOFF_WORK)/slv_tile_$*.slack) | tee $(HANDOFF_WORK)/slv_tile_$*.check
	mkdir -p $(@D)
	cp $(HANDOFF_WORK)/slv_tile_$*.sdc $@

$(HANDOFF)/slv_cluster/slv_cluster_%.sdc: $(CLUSTER_SDC) $(HANDOFF_CLUSTER_RESULTS)/6_final.v $(HANDOFF_CLUSTER_RESULTS)/6_final.spef \
		$(CLUSTER_TILE_SLOW_LIB) $(CLUSTER_TILE_RESULTS)/slv_tile_typ.lib $(CLUSTER_TILE_FAST_LIB) $(HANDOFF_SCRIPTS)
	$(call handoff_libraries,$(HANDOFF_WORK)/slv_cluster_$*,$(CLUSTER_CONFIG),$(CLUSTER_FLOW_VARS))
	$(call handoff_write,$(call CLUSTER_HANDOFF_TIMING,$(HANDOFF_WORK)/slv_cluster_$*) SIGNOFF_MODE=$* \
		TIMING_SDC=$(CLUSTER_SDC),$(HANDOFF_WORK)/slv_cluster_$*)
	$(call handoff_check,$(call CLUSTER_HANDOFF_TIMING,$(HANDOFF_WORK)/slv_cluster_$*),\
		$(HANDOFF_WORK)/slv_cluster_$*.sdc,$(HANDOFF_WORK)/slv_cluster_$*.slack) | tee $(HANDOFF_WORK)/slv_cluster_$*.check
	mkdir -p $(@D)
	cp $(HANDOFF_WORK)/slv_cluster_$*.sdc $@

HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))
HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_SDCS)

# Files of an earlier hand-off that this one no longer carries are removed.
# make handoff gives the views of release 1.2 and, in folders of their own,
# those of the 900 MHz grade and of the second and third ECO revisions at
# both grades.
.PHONY: handoff handoff-views handoff-fault handoff-clocks signoff
handoff: handoff-views
	$(MAKE) --no-print-directory grade-handoff-views
	$(MAKE) --no-print-directory eco2-handoff-views
	$(MAKE) --no-print-directory grade-eco2-handoff-views
	$(MAKE) --no-print-directory eco3-handoff-views
	$(MAKE) --no-print-directory grade-eco3-handoff-views

handoff-views: $(HANDOFF_FILES)
	for file in $(addsuffix /*,$(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))); do \
		case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) rm -v $$file ;; esac; \
	done
	scripts/handoff_manifest.sh $(HANDOFF) $(HANDOFF_FILES) > $(HANDOFF)/manifest.txt
	cat $(HANDOFF)/manifest.txt

# Each bad input must be rejected: a written SDC that sources the sign-off
# port-budget procedures again, and one without the event inputs' delays.
handoff-fault: $(HANDOFF)/slv_tile/slv_tile_func.sdc
	mkdir -p $(HANDOFF)/fault
	sed '/^current_design/a source /opt/signoff/sdc.tcl' $< > $(HANDOFF)/fault/slv_tile_budgets.sdc
	! $(call handoff_check,$(call TILE_HANDOFF_TIMING,$(HANDOFF_WORK)/slv_tile_func),$(HANDOFF)/fault/slv_tile_budgets.sdc,\
		$(HANDOFF_WORK)/slv_tile_func.slack) > $(HANDOFF)/fault/budgets.log 2>&1
	grep '^FAIL names /opt/signoff' $(HANDOFF)/fault/budgets.log
	grep -v '^set_input_delay .*get_ports {evt_' $< > $(HANDOFF)/fault/slv_tile_open.sdc
	! cmp -s $< $(HANDOFF)/fault/slv_tile_open.sdc
	! $(call handoff_check,$(call TILE_HANDOFF_TIMING,$(HANDOFF_WORK)/slv_tile_func),$(HANDOFF)/fault/slv_tile_open.sdc,\
		$(HANDOFF_WORK)/slv_tile_func.slack) > $(HANDOFF)/fault/open.log 2>&1
	grep '^FAIL check_setup' $(HANDOFF)/fault/open.log
	@echo "handoff: both bad inputs rejected"

# Clock insertion delay of the cluster as its views state it. HANDOFF_RUN
# names the run in the output, beside the commit and the views' checksums.
HANDOFF_RUN ?=
HANDOFF_CLUSTER_VIEWS := $(addprefix $(HANDOFF)/slv_cluster/slv_cluster_,slow.lib typ.lib fast.lib)
handoff-clocks: $(HANDOFF_CLUSTER_VIEWS)
	$(PYTHON) scripts/clock_insertion.py --view SS=$(word 1,$^) --view TT=$(word 2,$^) --view FF=$(word 3,$^) \
		--pin clk --pin pclk --slew 0 --slew 20 --run '$(HANDOFF_RUN)' | tee $(HANDOFF)/clock_insertion.txt

# ---------------------------------------------------------------------------
# 900 MHz grade

# The grade runs this file's own stages and checks in folders of its own,
# with its constraints, flow settings and sign-off configurations. Its top is
# built from the sources of release 1.2 (the frozen copy with the patches in
# eco/). Any target runs for the grade with the prefix grade-, as in
# make grade-tile-final or make grade-flat-timing. The tile keeps the outline
# of release 1.1, so that the top keeps its floorplan.
GRADE_TILE := build/tile_900
GRADE_CLUSTER := build/cluster_900
GRADE_VARS = TILE=$(GRADE_TILE) TILE_CONFIG=flow/tile_900/config.mk TILE_OUTLINE="85.806 85.860" TILE_SDC=constraints/slv_tile_900_func.sdc \
	TILE_SHIFT_SDC=constraints/slv_tile_900_shift.sdc TILE_SDC_STEM=constraints/slv_tile_900_ \
	TILE_LIMITS=signoff/slv_tile_900.limits.toml TILE_SIGNOFF=signoff/slv_tile_900.toml \
	CLUSTER=$(GRADE_CLUSTER) CLUSTER_CONFIG=flow/cluster_900/config.mk CLUSTER_SDC=constraints/slv_cluster_900.sdc \
	CLUSTER_LIMITS=signoff/slv_cluster_900.limits.toml CLUSTER_SIGNOFF=signoff/slv_cluster_900.toml CLUSTER_PATCHED=1 \
	CLUSTER_TILE_RESULTS=$(GRADE_TILE)/orfs/results/asap7/slv_tile/base CLUSTER_TILE_GDS=$(GRADE_TILE)/6_final.gds \
	HANDOFF=$(HANDOFF)/grade_900 HANDOFF_CLUSTER=$(GRADE_CLUSTER) \
	HANDOFF_CLUSTER_RESULTS=$(GRADE_CLUSTER)/flow/results/asap7/slv_cluster/base \
	PICTURES=build/pictures_900 PICTURE_SUFFIX=_900 \
	CHECKS=build/checks_900 ROUND_TRIP_DOC=doc/tile_round_trip_900.rst ROUND_TRIP_TARGET=grade-tile-round-trip \
	CHECK_TILE_NETLIST=$(GRADE_TILE)/orfs/results/asap7/slv_tile/base/6_final.v \
	CHECK_CLUSTER_NETLIST=$(GRADE_CLUSTER)/flow/results/asap7/slv_cluster/base/6_final.v CHECK_RTL="$(ECO_CHECK_RTL)" \
	IR_TOP_RUN=build/signoff/slv_cluster_900 IR_TILE_RUN=build/signoff/slv_tile_900

grade-%: FORCE
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# The routed tile and ECO top of release 1.2 timed at the grade's period,
# unchanged, with every endpoint sorted by class. Its paths are spelled out,
# because the grade's variables name the grade's own layouts.
BUDGET := build/budget
.PHONY: budget-900
budget-900: $(TILE_STAMPS)/views.done $(ECO_STAMPS)/final.done check-libs
	mkdir -p $(BUDGET)
	$(call run_flow,$(TILE_CONFIG),$(BUDGET)/flow,print-TYP_LIB_FILES,$(TILE_FLOW_VARS)) \
		| sed -n 's/^TYP_LIB_FILES: //p' > $(BUDGET)/libs.typ
	test -s $(BUDGET)/libs.typ
	env TIMER=$(TIMER) TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
		TILE_SLOW_VIEW=$(TILE_RESULTS)/slv_tile_slow.lib TILE_TYP_VIEW=$(TILE_RESULTS)/slv_tile_typ.lib \
		TILE_FAST_VIEW=$(TILE_RESULTS)/slv_tile_fast.lib \
		CLUSTER_NETLIST=$(ECO_RESULTS)/6_final.v CLUSTER_SPEF=$(ECO_RESULTS)/6_final.spef \
		SLOW_LIBS="$$(cat $(CHECKS)/libs.slow)" TYP_LIBS="$$(cat $(BUDGET)/libs.typ)" FAST_LIBS="$$(cat $(CHECKS)/libs.fast)" \
		SRAM_LIB=$(CLUSTER_SRAM_LIB) TILE_SDC=constraints/slv_tile_900_func.sdc \
		TILE_SHIFT_SDC=constraints/slv_tile_shift.sdc CLUSTER_SDC=constraints/slv_cluster_900.sdc \
		scripts/grade_budget.sh $(BUDGET)

# ---------------------------------------------------------------------------
# second ECO revision (release 1.4)

# The patches of release 1.2 and of the second revision, moved into the
# routed top of release 1.2 (run E2) or, with the grade's variables, into the
# grade's routed top of release 1.3 (run GK1). Any target of the ECO stages
# runs for it with the prefix eco2-, as in make eco2-final or
# make grade-eco2-checks, in folders of its own.
ECO2_PATCHES := eco/01_rtl.patch eco/02_bench.patch eco/03_rtl.patch eco/04_bench.patch
ECO2_VARS = ECO_PATCHES="$(ECO2_PATCHES)" ECO_PREFIX=eco2 ECO_MARK_ALSO=none ECO_EXTRA_RUNS=wrap \
	$(if $(CLUSTER_PATCHED),$(ECO2_GRADE_VARS),$(ECO2_BASE_VARS))
ECO2_BASE_VARS = ECO=build/eco2 ECO_SIGNOFF=slv_cluster_eco2 ECO_CHECKS=build/checks_eco2 HANDOFF=build/handoff/eco2 \
	ECO_START_RESULTS=$(ECO_RESULTS) ECO_START_NETLIST=$(ECO_NETLIST) ECO_START_HASH=$(ECO_FINAL_HASH) \
	ECO_START_STAMP=$(ECO_STAMPS)/final.done ECO_START_DEF=$(ECO)/6_final.def \
	HANDOFF_CLUSTER=build/eco2 HANDOFF_CLUSTER_RESULTS=build/eco2/flow/results/asap7/slv_cluster/eco
ECO2_GRADE_VARS = ECO=build/eco2_900 ECO_SIGNOFF=slv_cluster_900_eco2 ECO_CHECKS=build/checks_eco2_900 \
	HANDOFF=build/handoff/grade_900_eco2 HANDOFF_CLUSTER=build/eco2_900 \
	HANDOFF_CLUSTER_RESULTS=build/eco2_900/flow/results/asap7/slv_cluster/eco
ECO2_START = $(if $(CLUSTER_PATCHED),$(CLUSTER_STAMPS)/final.done,$(ECO_STAMPS)/final.done)

.PHONY: eco2-src eco2-sim
eco2-%: $(ECO2_START) FORCE
	$(MAKE) --no-print-directory $(ECO2_VARS) eco-$*

# the patched copy and its bench runs, without the start layout
eco2-src: FORCE
	$(MAKE) --no-print-directory $(ECO2_VARS) eco-src

eco2-sim: eco2-src
	$(MAKE) --no-print-directory $(ECO2_VARS) eco-sim

# hand-off views and insertion delays of the second revision's set
eco2-handoff-%: $(ECO2_START) FORCE
	$(MAKE) --no-print-directory $(ECO2_VARS) handoff-$*

# ---------------------------------------------------------------------------
# third ECO revision (release 1.5)

# The patches of the second revision and the third, in the tile as an ECO on
# the routed tile of each grade (flow/eco/tile_eco.mk) and in the top as an
# ECO on the second revision's routed top of that grade, which then reads the
# new tile's views and GDS. Any target of the top's ECO stages runs for it
# with the prefix eco3-, as in make eco3-final or make grade-eco3-checks.
ECO3_PATCHES := $(ECO2_PATCHES) eco/05_rtl.patch eco/06_bench.patch
-include flow/eco/tile_eco.mk

ECO3_GRADE = $(if $(CLUSTER_PATCHED),_900)
ECO3_START = build/eco2$(ECO3_GRADE)
ECO3 = build/eco3$(ECO3_GRADE)
# The top's stages and checks read the new tile where they read the tile.
ECO3_VARS = ECO_PATCHES="$(ECO3_PATCHES)" ECO_PREFIX=eco3 ECO_PROVE_CONES=1 ECO_KEEP_START=1 ECO_LEAF_BY_WIRE=1 ECO_SETUP_REPAIR=1 ECO_MARK_ALSO=none ECO_EXTRA_RUNS="$(ECO3_EXTRA_RUNS)" ECO_SIM_WHITE_BOX=1 \
	ECO_CONE_SET=eco/cone_sets/slv_cluster$(ECO3_GRADE)_eco3.set ECO_CONE_SET_TARGET=$(if $(CLUSTER_PATCHED),grade-)eco3-cone-set \
	ECO=$(ECO3) ECO_SIGNOFF=slv_cluster$(ECO3_GRADE)_eco3 ECO_CHECKS=build/checks$(ECO3_GRADE)_eco3 \
	HANDOFF=build/handoff/eco3$(ECO3_GRADE) HANDOFF_CLUSTER=$(ECO3) \
	HANDOFF_CLUSTER_RESULTS=$(ECO3)/flow/results/asap7/slv_cluster/eco \
	ECO_START_RESULTS=$(ECO3_START)/flow/results/asap7/slv_cluster/eco ECO_START_NETLIST=$(ECO3_START)/synth/slv_cluster.v \
	ECO_START_STAMP=$(ECO3_START)/stamps/final.done ECO_START_DEF=$(ECO3_START)/6_final.def \
	TILE=$(TILE_ECO) TILE_ECO=$(TILE_ECO) TILE_READY= TILE_ECO_SIGNOFF=$(TILE_ECO_SIGNOFF) \
	TILE_SIGNOFF=signoff/$(TILE_ECO_SIGNOFF).toml CLUSTER_TILE_RESULTS=$(TILE_ECO_RESULTS) \
	CLUSTER_TILE_GDS=$(TILE_ECO)/6_final.gds CHECK_TILE_NETLIST=$(TILE_ECO_RESULTS)/6_final.v \
	IR_TILE_RUN=build/signoff/$(TILE_ECO_SIGNOFF) CHECKS=build/checks$(ECO3_GRADE)_tile_eco3 \
	ROUND_TRIP_DOC=doc/tile_round_trip$(ECO3_GRADE)_eco3.rst \
	ROUND_TRIP_TARGET=$(if $(CLUSTER_PATCHED),grade-)eco3-tile-round-trip \
	ROUND_TRIP_BENCH=$(TILE_ECO)/sim/slv_tile_tb.round_trip.log
# the second revision's stage hash and the new tile's, known once both are built
ECO3_START_HASH = "$$(cat $(ECO3_START)/stamps/final.want) $(TILE_ECO_VIEWS_HASH)"
ECO3_EXTRA_RUNS ?= wrap short_reset_probe reset_split host_step

.PHONY: eco3-src eco3-sim
eco3-%: FORCE
	$(MAKE) --no-print-directory eco2-final
	$(MAKE) --no-print-directory tile-eco3-views
	$(MAKE) --no-print-directory $(ECO3_VARS) ECO_START_HASH=$(ECO3_START_HASH) eco-$*

# the patched copy and its bench runs, without the layouts
eco3-src: FORCE
	$(MAKE) --no-print-directory $(ECO3_VARS) ECO_START_HASH=none eco-src

eco3-sim: eco3-src
	$(MAKE) --no-print-directory $(ECO3_VARS) ECO_START_HASH=none eco-sim

# The tile's project checks on the new tile: round trip, clocks, scan shift
# and the tile's share of the cell mix.
ECO3_TILE_CHECKS := tile-round-trip tile-clock-report scan-shift-tile
.PHONY: eco3-tile-checks
eco3-tile-checks: FORCE
	$(MAKE) --no-print-directory tile-eco3-views tile-eco3-sim
	status=0; \
	for check in $(ECO3_TILE_CHECKS); do \
		$(MAKE) --no-print-directory $(ECO3_VARS) ECO_START_HASH=none $$check || { echo "eco3-tile-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# hand-off views of the third revision's tile and top
eco3-handoff-%: FORCE
	$(MAKE) --no-print-directory eco3-final
	$(MAKE) --no-print-directory $(ECO3_VARS) ECO_START_HASH=$(ECO3_START_HASH) handoff-$*

# ---------------------------------------------------------------------------
# release sign-off

# The routed DEFs of the tile, the 1.1 top and the ECO revision must equal
# those of their recording runs T6, K19 and E2 byte for byte, and those of
# the grade those of GT2 and GK1, the second revision's those of X1 and GX1,
# and the third revision's tiles and tops those of the release run of 1.5
# (TE6, GTE6, Y9, GY10). make signoff builds every release first; on its own
# this target fails while they are not built.
.PHONY: release-defs
release-defs: $(TILE_STAMPS)/final.done $(CLUSTER_STAMPS)/final.done $(ECO_STAMPS)/final.done
	sha256sum --strict -c runs/routed_defs.sha256

# make signoff signs off release 1.5, the third revision at both grades. Every
# earlier layout is rebuilt on the way, to GDS and views, and its routed DEF
# must equal its recording run's. The new tiles are signed off side by side
# first, since the tops' runs read their tile's verdict, and then both tops
# side by side (a top's run takes about 7 GB) with the project's checks
# beside them. The combined drop reads the tops' runs, so it comes last.
# Every step runs even when an earlier one fails, and the target fails if
# any does. make signoff-earlier signs off the seven configurations of
# releases 1.1 to 1.4 in the same way.
TILE_SIGNOFF_JOBS ?= 7
SIGNOFF_JOBS ?= 7
EARLIER_SIGNOFF_JOBS ?= 3

# configuration, cores; its verdict goes to build/signoff
run_signoff = { $(SIGNOFF) run signoff/$(1).toml -j $(2) > build/signoff/$(1).txt 2>&1; \
	echo $$? > build/signoff/$(1).status; }
signoff_status = for run in $(1); do cat build/signoff/$$run.txt; test "$$(cat build/signoff/$$run.status)" = 0 || status=1; done

ECO3_TILE_SIGNOFFS := slv_tile_eco3 slv_tile_900_eco3
ECO3_TOP_SIGNOFFS := slv_cluster_eco3 slv_cluster_900_eco3
ECO3_CHECKS := eco3-tile-checks grade-eco3-tile-checks eco3-checks grade-eco3-checks
ECO3_IR_CHECKS := eco3-ir-combined grade-eco3-ir-combined

signoff: tile-views cluster-views eco-views grade-tile-views grade-cluster-views eco2-views grade-eco2-views eco3-views grade-eco3-views
	$(MAKE) --no-print-directory release-defs
	$(MAKE) --no-print-directory handoff
	mkdir -p build/signoff
	rm -f $(foreach run,$(ECO3_TILE_SIGNOFFS) $(ECO3_TOP_SIGNOFFS),build/signoff/$(run).status)
	status=0; \
	$(call run_signoff,slv_tile_eco3,$(TILE_SIGNOFF_JOBS)) & $(call run_signoff,slv_tile_900_eco3,$(TILE_SIGNOFF_JOBS)) & wait; \
	$(call signoff_status,$(ECO3_TILE_SIGNOFFS)); \
	for check in tile-eco3-except-check grade-tile-eco3-except-check eco3-except-check grade-eco3-except-check; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for run in $(ECO3_TOP_SIGNOFFS); do \
		$(call run_signoff,$$run,$(SIGNOFF_JOBS)) & \
	done; \
	for check in $(ECO3_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	wait; \
	$(call signoff_status,$(ECO3_TOP_SIGNOFFS)); \
	for check in $(ECO3_IR_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Releases 1.1 to 1.4: both tiles, then the five tops side by side with the
# project's checks of every top and both tiles.
PROJECT_CHECKS := tile-round-trip tile-clock-report flat-timing reset-check scan-shift-tile \
	scan-shift-cluster cell-mix
TOP_CHECKS := eco-checks eco2-checks grade-eco2-checks
TOP_SIGNOFFS := slv_cluster slv_cluster_900 slv_cluster_eco slv_cluster_eco2 slv_cluster_900_eco2
IR_CHECKS := ir-combined grade-ir-combined eco-ir-combined eco2-ir-combined grade-eco2-ir-combined

.PHONY: signoff-earlier
signoff-earlier: tile-views cluster-views eco-views grade-tile-views grade-cluster-views eco2-views grade-eco2-views
	$(MAKE) --no-print-directory release-defs
	$(MAKE) --no-print-directory handoff
	mkdir -p build/signoff
	rm -f $(foreach run,slv_tile slv_tile_900 $(TOP_SIGNOFFS),build/signoff/$(run).status)
	status=0; \
	$(call run_signoff,slv_tile,$(TILE_SIGNOFF_JOBS)) & $(call run_signoff,slv_tile_900,$(TILE_SIGNOFF_JOBS)) & wait; \
	$(call signoff_status,slv_tile slv_tile_900); \
	for check in eco-except-check eco2-except-check grade-eco2-except-check; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for run in $(TOP_SIGNOFFS); do \
		$(call run_signoff,$$run,$(EARLIER_SIGNOFF_JOBS)) & \
	done; \
	for check in $(PROJECT_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
		$(MAKE) --no-print-directory grade-$$check || { echo "signoff: grade-$$check failed"; status=1; }; \
	done; \
	for check in $(TOP_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	wait; \
	$(call signoff_status,$(TOP_SIGNOFFS)); \
	for check in $(IR_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# pictures for the documents, drawn from the placed and routed layouts and scaled down

PICTURES ?= build/pictures
# The grade's pictures take the suffix _900.
PICTURE_SUFFIX ?=

# LEFs, DEF, picture name, further variables, script
draw_picture = env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_FILE=$(PICTURES)/$(3).png $(4) \
	openroad -no_splash -exit $(5) > $(PICTURES)/$(3).log 2>&1 || { tail -5 $(PICTURES)/$(3).log; exit 1; }

# The routed pictures take a palette of 128 colors, which keeps them well under 1 MB.
.PHONY: doc-pictures
doc-pictures: $(TILE)/3_3_place_gp.def $(TILE)/6_final.def $(CLUSTER)/3_place.def $(CLUSTER)/6_final.def
	mkdir -p $(PICTURES) doc/images
	$(call draw_picture,$(CLUSTER_LEFS),$(CLUSTER)/3_place.def,slv_cluster_placed,,flow/common/picture.tcl)
	$(call draw_picture,$(TILE_LEFS),$(TILE)/3_3_place_gp.def,slv_tile_placed,,flow/common/picture.tcl)
	$(call draw_picture,$(CLUSTER_LEFS),$(CLUSTER)/6_final.def,slv_cluster_routed,PICTURE_RESOLUTION=0.25,\
		scripts/routed_picture.tcl)
	$(call draw_picture,$(TILE_LEFS),$(TILE)/6_final.def,slv_tile_routed,PICTURE_RESOLUTION=0.05,scripts/routed_picture.tcl)
	$(call draw_picture,$(CLUSTER_LEFS),$(CLUSTER)/6_final.def,slv_cluster_grid,\
		PICTURE_RESOLUTION=0.25 PICTURE_GRID_LAYERS="M8 V8 M9",scripts/routed_picture.tcl)
	convert $(PICTURES)/slv_cluster_placed.png -resize 1200x -strip doc/images/slv_cluster_placed$(PICTURE_SUFFIX).png
	convert $(PICTURES)/slv_tile_placed.png -resize 500x -strip doc/images/slv_tile_placed$(PICTURE_SUFFIX).png
	convert $(PICTURES)/slv_cluster_routed.png -resize 1600x -colors 128 -strip PNG8:doc/images/slv_cluster_routed$(PICTURE_SUFFIX).png
	convert $(PICTURES)/slv_tile_routed.png -resize 800x -colors 128 -strip PNG8:doc/images/slv_tile_routed$(PICTURE_SUFFIX).png
	convert $(PICTURES)/slv_cluster_grid.png -resize 1600x -colors 128 -strip PNG8:doc/images/slv_cluster_grid$(PICTURE_SUFFIX).png
	ls -l doc/images/*.png
