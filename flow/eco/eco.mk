# ECO revisions of the cluster: patches from eco/ on a copy of the frozen
# sources, and the changed cones moved into a routed top. By default this is
# release 1.2 on the routed top of release 1.1. The second revision runs the
# same stages with its own patches, start and folder (make eco2-final).
# Read after flow/cluster/cluster.mk, whose variables it uses.

ECO ?= build/eco
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_PATCHES ?= eco/01_rtl.patch eco/02_bench.patch
ECO_SIGNOFF ?= slv_cluster_eco
# start database, the netlist that it was built from, and its stage's hash and stamp
ECO_START_RESULTS ?= $(CLUSTER_RESULTS)
ECO_START_NETLIST ?= $(CLUSTER_NETLIST)
ECO_START_HASH ?= $(CLUSTER_FINAL_HASH)
ECO_START_STAMP ?= $(CLUSTER_STAMPS)/final.done
ECO_START_DEF ?= $(CLUSTER)/6_final.def
# name prefix of the new cells and nets
ECO_PREFIX ?= eco
# set to repair the new cells for slew and setup before the hold ECO
ECO_SETUP_REPAIR ?=
# set to lock every start cell before the hold ECO's repairs
ECO_KEEP_START ?=
# set to hang each new flop on the clock leaf that gains the least wire
ECO_LEAF_BY_WIRE ?=
ECO_FROZEN := $(sort $(shell git ls-files rtl tb model tests 2>/dev/null))
ECO_NETLIST := $(ECO)/synth/slv_cluster.v
ECO_FLOW := $(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/slv_cluster/eco
ECO_FLOW_VARS = $(CLUSTER_FLOW_VARS) FLOW_VARIANT=eco
eco_flow = $(call run_flow,$(CLUSTER_CONFIG),$(ECO_FLOW),$(1),$(ECO_FLOW_VARS) $(2))

# the patched copy's files, as the frozen design's lists name them
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(CLUSTER_RTL))

ECO_SRC_HASH = $(call cluster_hash,src,$(ECO_PATCHES) $(ECO_FROZEN))
# The layout follows the RTL patches alone, so a change of the bench, model or
# cases rebuilds none of it.
ECO_RTL_PATCHES = $(filter %_rtl.patch,$(ECO_PATCHES))
ECO_SYNTH_HASH = $(call cluster_hash,$(if $(filter $(CLUSTER_NETLIST),$(ECO_START_NETLIST)),$(CLUSTER_SYNTH_HASH),$(ECO_START_HASH)),\
	$(ECO_RTL_PATCHES) $(CLUSTER_RTL) $(CLUSTER_SDC) tools/synth.tcl tools/tools.mk)
# Where ECO_PROVE_CONES is 1, the frozen netlist with the cones moved in is
# proved equal to the new one before layout, and each differing register
# joins the cones (the third revision on).
ECO_PROVE_CONES ?=
# Where ECO_CONE_SET names a committed set of changed registers and outputs
# and removed registers (make eco3-cone-set writes it), the cones are that
# set's, proved at once, and the comparison does not run: it can name a
# slightly different set from one run to the next.
ECO_CONE_SET ?=
ECO_CONES_HASH = $(call cluster_hash,$(ECO_SYNTH_HASH) $(ECO_PROVE_CONES),flow/eco/cones.py tools/hooks/netlist_diff.sh \
	$(if $(filter 1,$(ECO_PROVE_CONES)),flow/eco/cones_proved.sh tools/hooks/netlist_equal.sh) $(ECO_CONE_SET))
ECO_ROUTE_HASH = $(call cluster_hash,$(ECO_CONES_HASH) $(ECO_START_HASH) $(ECO_PREFIX) $(ECO_SETUP_REPAIR) $(ECO_KEEP_START) \
	$(ECO_LEAF_BY_WIRE),flow/eco/apply_cones.tcl flow/cluster/eco_hold.tcl \
	$(CLUSTER_FLOW_FILES))
ECO_FINAL_HASH = $(call cluster_hash,$(ECO_ROUTE_HASH),flow/cluster/upper_layers_rc.tcl)

$(eval $(call cluster_stamp,$(ECO_STAMPS)/src,$(ECO_SRC_HASH)))
$(eval $(call cluster_stamp,$(ECO_STAMPS)/synth,$(ECO_SYNTH_HASH)))
$(eval $(call cluster_stamp,$(ECO_STAMPS)/cones,$(ECO_CONES_HASH)))
$(eval $(call cluster_stamp,$(ECO_STAMPS)/route,$(ECO_ROUTE_HASH)))
$(eval $(call cluster_stamp,$(ECO_STAMPS)/final,$(ECO_FINAL_HASH)))

.PHONY: eco-src eco-synth eco-cones eco-route eco-final eco-views
eco-src: $(ECO_STAMPS)/src.done
eco-synth: $(ECO_STAMPS)/synth.done
eco-cones: $(ECO_STAMPS)/cones.done
eco-route: $(ECO_STAMPS)/route.done
eco-final: $(ECO_STAMPS)/final.done

# the frozen sources, patched
$(ECO_STAMPS)/src.done: $(ECO_STAMPS)/src.want
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_FROZEN) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# the patched RTL through the release's synthesis, script and settings alike
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.want | $(ECO_STAMPS)/src.done $(ECO_START_STAMP)
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth
	printf '%s\n' $(CLUSTER_SRAM_MODEL) $(abspath $(ECO_RTL)) > $(ECO)/synth/files.f
	$(call run_synthesis,slv_cluster,$(ECO)/synth,$(CLUSTER_SDC),$(ECO)/synth/files.f,slv_tile fakeram_256x64,\
		$(CLUSTER_SRAM_LIB) $(abspath $(CLUSTER_TILE_SLOW_LIB)))
	touch $@

# The registers whose next state changed, by comparing both syntheses, and
# the fan-in cones of those and of the new registers in the new netlist
ECO_LIBS = $(sort $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach flavour,RVT LVT SLVT,\
	$(wildcard $(CLUSTER_FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))) \
	$(CLUSTER_SRAM_LIB) $(abspath $(CLUSTER_TILE_SLOW_LIB))
$(ECO_STAMPS)/cones.done: $(ECO_STAMPS)/cones.want | $(ECO_STAMPS)/synth.done
	rm -rf $(ECO)/cones
	mkdir -p $(ECO)/cones
	echo $(ECO_LIBS) > $(ECO)/cones/libs
ifneq ($(ECO_CONE_SET),)
	test -f $(ECO_CONE_SET) || { echo "cones: no committed cone set $(ECO_CONE_SET)"; exit 1; }
	PYTHON=$(CLUSTER_PYTHON) CONE_SET=$(abspath $(ECO_CONE_SET)) flow/eco/cones_proved.sh $(ECO)/cones $(ECO_NETLIST) \
		$(ECO_START_NETLIST) $(ECO_PREFIX) $(ECO_LIBS)
else
	tools/hooks/netlist_diff.sh $(ECO)/cones/compare $(ECO_START_NETLIST) $(ECO_NETLIST) $(ECO)/cones/libs \
		$(ECO)/cones/compare.json
ifeq ($(ECO_PROVE_CONES),1)
	PYTHON=$(CLUSTER_PYTHON) flow/eco/cones_proved.sh $(ECO)/cones $(ECO_NETLIST) $(ECO_START_NETLIST) $(ECO_PREFIX) $(ECO_LIBS)
else
	$(CLUSTER_PYTHON) flow/eco/cones.py --netlist $(ECO_NETLIST) --old-netlist $(ECO_START_NETLIST) \
		--changed $(ECO)/cones/compare.json $(addprefix --lib ,$(ECO_LIBS)) \
		--out $(ECO)/cones/cones.tcl --summary $(ECO)/cones/cones.json | tee $(ECO)/cones/cones.log
endif
endif
	touch $@

# The committed cone set, written anew: both syntheses compared, and the
# set grown by the proof's rounds until the patched netlist proves.
cone_set_header = { echo '\# Changed registers and outputs, and removed registers, of the ECO of $(1).'; \
	echo '\# Generated by make $(2) (flow/eco/cones_proved.sh, flow/eco/cones.py --write-set) from the'; \
	echo '\# comparison of both syntheses and the proof of the patched netlist. Each build proves it'; \
	echo '\# again and stops if it no longer proves. Do not edit.'; }
.PHONY: eco-cone-set
eco-cone-set: $(ECO_STAMPS)/synth.done
	test -n "$(ECO_CONE_SET)"
	rm -rf $(ECO)/cone_set
	mkdir -p $(ECO)/cone_set
	echo $(ECO_LIBS) > $(ECO)/cone_set/libs
	tools/hooks/netlist_diff.sh $(ECO)/cone_set/compare $(ECO_START_NETLIST) $(ECO_NETLIST) $(ECO)/cone_set/libs \
		$(ECO)/cone_set/compare.json
	PYTHON=$(CLUSTER_PYTHON) flow/eco/cones_proved.sh $(ECO)/cone_set $(ECO_NETLIST) $(ECO_START_NETLIST) $(ECO_PREFIX) $(ECO_LIBS)
	$(call cone_set_header,$(ECO_SIGNOFF),$(ECO_CONE_SET_TARGET)) > $(ECO_CONE_SET)
	cat $(ECO)/cone_set/set.txt >> $(ECO_CONE_SET)

# The committed set with one register left out that reads no new register
# and whose next state the third revision changed (response_error, which
# the comparison missed at 800 MHz and the proof found) must fail the proof.
.PHONY: eco-cone-set-fault
eco-cone-set-fault: $(ECO_STAMPS)/synth.done
	test -n "$(ECO_CONE_SET)"
	rm -rf $(ECO)/cone_set_fault
	mkdir -p $(ECO)/cone_set_fault
	echo $(ECO_LIBS) > $(ECO)/cone_set_fault/libs
	awk '!done && /^register u_core_regs\.response_error/ { done = 1; next } { print }' $(ECO_CONE_SET) \
		> $(ECO)/cone_set_fault/short.set
	! cmp -s $(ECO_CONE_SET) $(ECO)/cone_set_fault/short.set
	! PYTHON=$(CLUSTER_PYTHON) CONE_SET=$(abspath $(ECO)/cone_set_fault/short.set) flow/eco/cones_proved.sh \
		$(ECO)/cone_set_fault $(ECO_NETLIST) $(ECO_START_NETLIST) $(ECO_PREFIX) $(ECO_LIBS) > $(ECO)/cone_set_fault/run.log 2>&1
	grep '^cones: the cones of .* do not prove' $(ECO)/cone_set_fault/cones.log

# The start's final database is copied. The cones go in and are routed,
# then the release's hold ECO runs on the result with its own margins, after
# a repair of the new cells for slew and setup where ECO_SETUP_REPAIR is set,
# and the fill stage puts the fillers back.
$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.want | $(ECO_STAMPS)/cones.done
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_start.odb
	cp $(ECO_START_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	start=$$(date +%s); \
	$(call eco_flow,run,RUN_SCRIPT=$(abspath flow/eco/apply_cones.tcl) RUN_LOG_NAME_STEM=5_2_route_cones \
		ECO_CONES=$(abspath $(ECO)/cones/cones.tcl) ECO_REMOVED=$(abspath $(ECO)/removed.txt) ECO_PREFIX=$(ECO_PREFIX) \
		ECO_LEAF_BY_WIRE=$(ECO_LEAF_BY_WIRE)) && \
	$(call eco_flow,run,RUN_SCRIPT=$(abspath flow/cluster/eco_hold.tcl) RUN_LOG_NAME_STEM=5_2_route_eco \
		ECO_PREFIX=$(ECO_PREFIX) ECO_SETUP_REPAIR=$(ECO_SETUP_REPAIR) ECO_KEEP_START=$(ECO_KEEP_START)) && \
	$(call eco_flow,do-5_3_fillcell do-5_route do-5_route.sdc) && \
	echo "route $$(( $$(date +%s) - start )) s" > $(ECO)/runtime_route.txt
	touch $@

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.want | $(ECO_STAMPS)/route.done
	start=$$(date +%s); \
	$(call eco_flow,do-finish do-gds) && \
	echo "final $$(( $$(date +%s) - start )) s" > $(ECO)/runtime_final.txt
	$(call run_layout_script,flow/common/write_def.tcl,DB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(ECO)/6_final.def)
	cp $(ECO_RESULTS)/6_final.gds $(ECO)/6_final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO)/6_final.v
	touch $@

# Timing views and abstract of the ECO revision, one corner a session, as for
# the release's top
ECO_VIEWS_WORK := $(ECO_FLOW)/results/asap7/slv_cluster/views
eco-views: $(ECO_STAMPS)/views.done

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/final.done
	rm -rf $(ECO_VIEWS_WORK) $(ECO)/views
	mkdir -p $(ECO_VIEWS_WORK) $(ECO)/views
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS_WORK)/
	grep -v '^set_driving_cell' $(ECO_RESULTS)/6_final.sdc > $(ECO_VIEWS_WORK)/6_final.sdc
	$(call run_flow,$(CLUSTER_CONFIG),$(ECO_FLOW),do-generate_abstract,$(CLUSTER_FLOW_VARS) FLOW_VARIANT=views CORNERS=slow)
	$(call run_flow,$(CLUSTER_CONFIG),$(ECO_FLOW),do-generate_abstract,$(CLUSTER_FLOW_VARS) FLOW_VARIANT=views CORNERS=typ)
	$(call run_flow,$(CLUSTER_CONFIG),$(ECO_FLOW),do-generate_abstract,$(CLUSTER_FLOW_VARS) FLOW_VARIANT=views CORNERS=fast)
	cp $(ECO_VIEWS_WORK)/slv_cluster_slow.lib $(ECO_VIEWS_WORK)/slv_cluster_typ.lib $(ECO_VIEWS_WORK)/slv_cluster_fast.lib \
		$(ECO_VIEWS_WORK)/slv_cluster.lef $(ECO)/views/
	touch $@

# The sign-off configuration must list exactly the gates that the ECO removed.
.PHONY: eco-except-check eco-except-fault eco-checks eco-ir-combined eco-picture
eco-except-check: $(ECO_STAMPS)/route.done
	$(CLUSTER_PYTHON) flow/eco/frozen_except.py --removed $(ECO)/removed.txt --config signoff/$(ECO_SIGNOFF).toml

# a list with one removed gate left out must fail
eco-except-fault: $(ECO_STAMPS)/route.done
	mkdir -p $(ECO)/fault
	sed '1d' $(ECO)/removed.txt > $(ECO)/fault/removed_short.txt
	sed "0,/^  \"$$(sed -n 1p $(ECO)/removed.txt)\",$$/{//d}" signoff/$(ECO_SIGNOFF).toml > $(ECO)/fault/short.toml
	! cmp -s signoff/$(ECO_SIGNOFF).toml $(ECO)/fault/short.toml
	! $(CLUSTER_PYTHON) flow/eco/frozen_except.py --removed $(ECO)/removed.txt --config $(ECO)/fault/short.toml \
		> $(ECO)/fault/except.log
	grep '^FROZEN EXCEPT FAIL: 1 removed gates not listed' $(ECO)/fault/except.log

# The project's own checks on the ECO layout: flat timing with the tiles and
# the clocks, the reset check of the patched RTL, scan shift through every
# chain of the routed netlist and the cell mix. eco-ir-combined reads the
# static drop of the ECO's own sign-off run.
ECO_CHECKS ?= build/checks_eco
ECO_CHECK_RTL = $(ECO_SRC)/rtl/slv_pkg.sv $(filter-out $(ECO_SRC)/rtl/slv_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/slv_*.sv))) \
	$(sort $(wildcard $(ECO_SRC)/tb/models/*.sv))
ECO_CHECK_VARS = CHECK_TOP=$(ECO) CLUSTER_FINAL=$(ECO_RESULTS)/6_final CHECKS=$(ECO_CHECKS) \
	CHECK_CLUSTER_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_RTL="$(ECO_CHECK_RTL)" IR_TOP_RUN=build/signoff/$(ECO_SIGNOFF)
ECO_PROJECT_CHECKS := flat-timing reset-check scan-shift-cluster cell-mix
eco-checks: $(ECO_STAMPS)/final.done
	status=0; \
	for check in $(ECO_PROJECT_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "eco-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the ECO layout with the new cells marked, named after its sign-off configuration
ECO_MARK_ALSO ?= u_core_regs.stop_at_*
eco-picture: $(ECO_STAMPS)/final.done
	mkdir -p $(PICTURES)
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CLUSTER_LEFS)" PICTURE_DEF=$(ECO)/6_final.def \
		PICTURE_FILE=$(PICTURES)/$(ECO_SIGNOFF).png PICTURE_MARK='$(ECO_PREFIX)_*' PICTURE_MARK_ALSO='$(ECO_MARK_ALSO)' \
		openroad -no_splash -exit flow/eco/picture.tcl > $(PICTURES)/$(ECO_SIGNOFF).log 2>&1 \
		|| { tail -5 $(PICTURES)/$(ECO_SIGNOFF).log; exit 1; }
	for view in $(ECO_SIGNOFF) $(ECO_SIGNOFF)_west; do \
		convert $(PICTURES)/$$view.png -fill none -stroke '#ff2020' -strokewidth 2 -draw "$$(tr '\n' ' ' < $(PICTURES)/$$view.draw)" \
			$(PICTURES)/$${view}_marked.png || exit 1; \
	done
	convert $(PICTURES)/$(ECO_SIGNOFF)_marked.png -resize 1600x -colors 128 -strip PNG8:doc/images/$(ECO_SIGNOFF).png
	convert $(PICTURES)/$(ECO_SIGNOFF)_west_marked.png -resize 900x -colors 128 -strip PNG8:doc/images/$(ECO_SIGNOFF)_west.png

eco-ir-combined:
	$(MAKE) --no-print-directory ir-combined $(ECO_CHECK_VARS)
