# Functional ECO of the tile: the patched tile resynthesized, compared with
# the frozen tile's synthesis, and the changed cones moved into the routed
# tile, whose pins and outline stay. The third revision (release 1.5) runs it
# on the routed tile of each grade (make tile-eco3-final, make
# grade-tile-eco3-final). Read after flow/eco/eco.mk, whose frozen file list
# it uses.

TILE_ECO ?= $(TILE)_eco3
# The stamps' folder is not named stamps, so that the top's ECO stages, which
# take the new tile as their TILE, never meet the tile's own stamp rules.
TILE_ECO_STAMPS := $(TILE_ECO)/eco_stamps
TILE_ECO_SRC := $(TILE_ECO)/src
TILE_ECO_PATCHES ?= $(ECO3_PATCHES)
TILE_ECO_PREFIX ?= eco3
TILE_ECO_NETLIST := $(TILE_ECO)/synth/slv_tile.v
# The ECO's flow folder keeps the tile's layout of results, so that the
# project's checks and the hand-off read it as they read the tile's.
TILE_ECO_RESULTS := $(TILE_ECO)/orfs/results/asap7/slv_tile/base
tile_eco_flow = $(call run_flow,$(TILE_CONFIG),$(TILE_ECO)/orfs,$(1),$(TILE_FLOW_VARS) \
	TILE_NETLIST=$(abspath $(TILE_ECO_NETLIST)) $(2))

TILE_ECO_RTL = $(patsubst rtl/%,$(TILE_ECO_SRC)/rtl/%,$(TILE_RTL))
TILE_ECO_LIBS = $(sort $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach flavour,RVT LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))))

TILE_ECO_SRC_HASH := $(call file_hash,tile eco src,$(TILE_ECO_PATCHES) $(ECO_FROZEN))
TILE_ECO_SYNTH_HASH := $(call file_hash,$(TILE_FINAL_HASH),$(filter %_rtl.patch,$(TILE_ECO_PATCHES)) $(TILE_RTL) \
	$(TILE_SDC) tools/synth.tcl tools/tools.mk)
# the sign-off configuration's name, and the committed cone set (make
# tile-eco3-cone-set writes it), as ECO_CONE_SET for the top
TILE_ECO_SIGNOFF ?= $(basename $(notdir $(TILE_SIGNOFF)))_eco3
TILE_ECO_CONE_SET ?= eco/cone_sets/$(TILE_ECO_SIGNOFF).set
TILE_ECO_CONES_HASH := $(call file_hash,$(TILE_ECO_SYNTH_HASH),flow/eco/cones.py tools/hooks/netlist_diff.sh \
	flow/eco/cones_proved.sh tools/hooks/netlist_equal.sh $(TILE_ECO_CONE_SET))
TILE_ECO_ROUTE_HASH := $(call file_hash,$(TILE_ECO_CONES_HASH) $(TILE_ECO_PREFIX),\
	flow/eco/apply_cones.tcl flow/tile/eco_repair.tcl tools/hooks/hold_repair.tcl $(TILE_FLOW_FILES))
TILE_ECO_FINAL_HASH := $(call file_hash,$(TILE_ECO_ROUTE_HASH),)
TILE_ECO_VIEWS_HASH := $(call file_hash,views $(TILE_ECO_FINAL_HASH),)

$(eval $(call hash_stamp,$(TILE_ECO_STAMPS)/src,$(TILE_ECO_SRC_HASH)))
$(eval $(call hash_stamp,$(TILE_ECO_STAMPS)/synth,$(TILE_ECO_SYNTH_HASH)))
$(eval $(call hash_stamp,$(TILE_ECO_STAMPS)/cones,$(TILE_ECO_CONES_HASH)))
$(eval $(call hash_stamp,$(TILE_ECO_STAMPS)/route,$(TILE_ECO_ROUTE_HASH)))
$(eval $(call hash_stamp,$(TILE_ECO_STAMPS)/final,$(TILE_ECO_FINAL_HASH)))
$(eval $(call hash_stamp,$(TILE_ECO_STAMPS)/views,$(TILE_ECO_VIEWS_HASH)))

.PHONY: tile-eco3-src tile-eco3-synth tile-eco3-cones tile-eco3-route tile-eco3-final tile-eco3-views
tile-eco3-src: $(TILE_ECO_STAMPS)/src.done
tile-eco3-synth: $(TILE_ECO_STAMPS)/synth.done
tile-eco3-cones: $(TILE_ECO_STAMPS)/cones.done
tile-eco3-route: $(TILE_ECO_STAMPS)/route.done
tile-eco3-final: $(TILE_ECO_STAMPS)/final.done
tile-eco3-views: $(TILE_ECO_STAMPS)/views.done

$(TILE_ECO_STAMPS)/src.done: $(TILE_ECO_STAMPS)/src.want
	rm -rf $(TILE_ECO_SRC)
	mkdir -p $(TILE_ECO_SRC)
	cp -r --parents $(ECO_FROZEN) $(TILE_ECO_SRC)/
	for patch in $(TILE_ECO_PATCHES); do \
		patch -p1 -s -d $(TILE_ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# the patched tile through the tile's synthesis, script and settings alike
$(TILE_ECO_STAMPS)/synth.done: $(TILE_ECO_STAMPS)/synth.want | $(TILE_ECO_STAMPS)/src.done $(TILE_STAMPS)/final.done
	rm -rf $(TILE_ECO)/synth
	mkdir -p $(TILE_ECO)/synth
	printf '%s\n' $(abspath $(TILE_ECO_RTL)) > $(TILE_ECO)/synth/files.f
	$(call run_synthesis,slv_tile,$(TILE_ECO)/synth,$(TILE_SDC),$(TILE_ECO)/synth/files.f)
	touch $@

# registers whose next state changed, and the cones of those and of the new registers
$(TILE_ECO_STAMPS)/cones.done: $(TILE_ECO_STAMPS)/cones.want | $(TILE_ECO_STAMPS)/synth.done
	rm -rf $(TILE_ECO)/cones
	mkdir -p $(TILE_ECO)/cones
	echo $(TILE_ECO_LIBS) > $(TILE_ECO)/cones/libs
	test -f $(TILE_ECO_CONE_SET) || { echo "cones: no committed cone set $(TILE_ECO_CONE_SET)"; exit 1; }
	DIFF_TOP=slv_tile DIFF_CLOCKS=clk PYTHON=$(PYTHON) CONE_SET=$(abspath $(TILE_ECO_CONE_SET)) \
		flow/eco/cones_proved.sh $(TILE_ECO)/cones $(TILE_ECO_NETLIST) $(TILE_NETLIST) $(TILE_ECO_PREFIX) $(TILE_ECO_LIBS)
	touch $@

# the committed cone set, written anew from the comparison and the proof's rounds
.PHONY: tile-eco3-cone-set
tile-eco3-cone-set: $(TILE_ECO_STAMPS)/synth.done
	rm -rf $(TILE_ECO)/cone_set
	mkdir -p $(TILE_ECO)/cone_set
	echo $(TILE_ECO_LIBS) > $(TILE_ECO)/cone_set/libs
	DIFF_TOP=slv_tile DIFF_CLOCKS=clk tools/hooks/netlist_diff.sh $(TILE_ECO)/cone_set/compare $(TILE_NETLIST) \
		$(TILE_ECO_NETLIST) $(TILE_ECO)/cone_set/libs $(TILE_ECO)/cone_set/compare.json
	DIFF_TOP=slv_tile DIFF_CLOCKS=clk PYTHON=$(PYTHON) flow/eco/cones_proved.sh $(TILE_ECO)/cone_set $(TILE_ECO_NETLIST) \
		$(TILE_NETLIST) $(TILE_ECO_PREFIX) $(TILE_ECO_LIBS)
	$(call cone_set_header,$(TILE_ECO_SIGNOFF),$(if $(CLUSTER_PATCHED),grade-)tile-eco3-cone-set) > $(TILE_ECO_CONE_SET)
	cat $(TILE_ECO)/cone_set/set.txt >> $(TILE_ECO_CONE_SET)

# a committed set with its first removed register left out must fail
.PHONY: tile-eco3-cone-set-fault
tile-eco3-cone-set-fault: $(TILE_ECO_STAMPS)/synth.done
	rm -rf $(TILE_ECO)/cone_set_fault
	mkdir -p $(TILE_ECO)/cone_set_fault
	echo $(TILE_ECO_LIBS) > $(TILE_ECO)/cone_set_fault/libs
	sed '0,/^removed /{//d}' $(TILE_ECO_CONE_SET) > $(TILE_ECO)/cone_set_fault/short.set
	! cmp -s $(TILE_ECO_CONE_SET) $(TILE_ECO)/cone_set_fault/short.set
	! DIFF_TOP=slv_tile DIFF_CLOCKS=clk PYTHON=$(PYTHON) CONE_SET=$(abspath $(TILE_ECO)/cone_set_fault/short.set) \
		flow/eco/cones_proved.sh $(TILE_ECO)/cone_set_fault $(TILE_ECO_NETLIST) $(TILE_NETLIST) $(TILE_ECO_PREFIX) \
		$(TILE_ECO_LIBS) > $(TILE_ECO)/cone_set_fault/run.log 2>&1
	grep '^cones: .* leaves out removed registers' $(TILE_ECO)/cone_set_fault/run.log

# The routed tile's final database is copied, the cones go in and are routed,
# their cells are repaired for setup and the result for hold, and the fill
# stage puts the fillers back.
$(TILE_ECO_STAMPS)/route.done: $(TILE_ECO_STAMPS)/route.want | $(TILE_ECO_STAMPS)/cones.done
	rm -rf $(TILE_ECO)/orfs
	mkdir -p $(TILE_ECO_RESULTS)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/5_0_start.odb
	cp $(TILE_RESULTS)/5_1_grt.sdc $(TILE_ECO_RESULTS)/5_1_grt.sdc
	start=$$(date +%s); \
	$(call tile_eco_flow,run,RUN_SCRIPT=$(abspath flow/eco/apply_cones.tcl) RUN_LOG_NAME_STEM=5_2_route_cones \
		ECO_CONES=$(abspath $(TILE_ECO)/cones/cones.tcl) ECO_REMOVED=$(abspath $(TILE_ECO)/removed.txt) \
		ECO_PREFIX=$(TILE_ECO_PREFIX)) && \
	$(call tile_eco_flow,run,RUN_SCRIPT=$(abspath flow/tile/eco_repair.tcl) RUN_LOG_NAME_STEM=5_2_route_eco \
		ECO_PREFIX=$(TILE_ECO_PREFIX) HOLD_REPAIR_TCL=$(abspath tools/hooks/hold_repair.tcl)) && \
	$(call tile_eco_flow,do-5_3_fillcell do-5_route do-5_route.sdc) && \
	echo "route $$(( $$(date +%s) - start )) s" > $(TILE_ECO)/runtime_route.txt
	touch $@

$(TILE_ECO_STAMPS)/final.done: $(TILE_ECO_STAMPS)/final.want | $(TILE_ECO_STAMPS)/route.done
	$(call tile_eco_flow,do-finish do-gds)
	$(call run_layout_script,flow/common/write_def.tcl,DB_FILE=$(TILE_ECO_RESULTS)/6_final.odb DEF_FILE=$(TILE_ECO)/6_final.def)
	cp $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO)/6_final.gds
	touch $@

# Views one corner a session, as for the tile. The top keeps its floorplan
# and wires only if the abstract equals the frozen tile's, so any difference
# in the LEF stops the stage.
TILE_ECO_VIEWS_WORK := $(TILE_ECO)/orfs/results/asap7/slv_tile/views
$(TILE_ECO_STAMPS)/views.done: $(TILE_ECO_STAMPS)/views.want | $(TILE_ECO_STAMPS)/final.done $(TILE_STAMPS)/views.done
	rm -rf $(TILE_ECO_VIEWS_WORK) $(TILE_ECO)/views
	mkdir -p $(TILE_ECO_VIEWS_WORK) $(TILE_ECO)/views
	cp $(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.spef $(TILE_ECO_VIEWS_WORK)/
	grep -v '^set_driving_cell' $(TILE_ECO_RESULTS)/6_final.sdc > $(TILE_ECO_VIEWS_WORK)/6_final.sdc
	$(call tile_eco_flow,do-generate_abstract,FLOW_VARIANT=views CORNERS=slow)
	$(call tile_eco_flow,do-generate_abstract,FLOW_VARIANT=views CORNERS=typ)
	$(call tile_eco_flow,do-generate_abstract,FLOW_VARIANT=views CORNERS=fast)
	cp $(TILE_ECO_VIEWS_WORK)/slv_tile_slow.lib $(TILE_ECO_VIEWS_WORK)/slv_tile_typ.lib \
		$(TILE_ECO_VIEWS_WORK)/slv_tile_fast.lib $(TILE_ECO_VIEWS_WORK)/slv_tile.lef $(TILE_ECO)/views/
	diff $(TILE)/views/slv_tile.lef $(TILE_ECO)/views/slv_tile.lef > $(TILE_ECO)/views/lef.diff \
		|| { echo "tile ECO: the abstract differs from the frozen tile's"; head -20 $(TILE_ECO)/views/lef.diff; exit 1; }
	cp $(TILE_ECO)/views/* $(TILE_ECO_RESULTS)/
	touch $@

# the sign-off configuration must list exactly the gates that the ECO removed
.PHONY: tile-eco3-except-check tile-eco3-except-fault
tile-eco3-except-check: $(TILE_ECO_STAMPS)/route.done
	$(PYTHON) flow/eco/frozen_except.py --removed $(TILE_ECO)/removed.txt --config signoff/$(TILE_ECO_SIGNOFF).toml

# The tile bench on the patched copy, at seed 1, for the round-trip report
# and the revision's own tests (make tile-eco3-sim)
TILE_ECO_RUNS ?= $(TILE_RUNS) held_events wrap_voltage
TILE_ECO_SIM_LOGS = $(foreach run,$(TILE_ECO_RUNS),$(TILE_ECO)/sim/slv_tile_tb.$(run).log)
.PHONY: tile-eco3-sim
tile-eco3-sim: $(TILE_ECO_SIM_LOGS)
	@echo "tile-eco3-sim: $(words $(TILE_ECO_SIM_LOGS)) runs passed"

$(TILE_ECO)/sim/slv_tile_tb.%.log: $(TILE_ECO_STAMPS)/src.done
	$(call run_copy_bench,$(TILE_ECO_SRC),slv_tile_tb,$*,1,$(TILE_ECO)/sim/cache,$@)

# the ECO tile with the new cells marked, named after its sign-off configuration
.PHONY: tile-eco3-picture
tile-eco3-picture: $(TILE_ECO_STAMPS)/final.done
	mkdir -p $(PICTURES)
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TILE_LEFS)" PICTURE_DEF=$(TILE_ECO)/6_final.def \
		PICTURE_FILE=$(PICTURES)/$(TILE_ECO_SIGNOFF).png PICTURE_MARK='$(TILE_ECO_PREFIX)_*' PICTURE_MARK_ALSO=none \
		PICTURE_RESOLUTION=0.05 PICTURE_DETAIL= \
		openroad -no_splash -exit flow/eco/picture.tcl > $(PICTURES)/$(TILE_ECO_SIGNOFF).log 2>&1 \
		|| { tail -5 $(PICTURES)/$(TILE_ECO_SIGNOFF).log; exit 1; }
	convert $(PICTURES)/$(TILE_ECO_SIGNOFF).png -fill none -stroke '#ff2020' -strokewidth 2 \
		-draw "$$(tr '\n' ' ' < $(PICTURES)/$(TILE_ECO_SIGNOFF).draw)" $(PICTURES)/$(TILE_ECO_SIGNOFF)_marked.png
	convert $(PICTURES)/$(TILE_ECO_SIGNOFF)_marked.png -resize 800x -colors 128 -strip PNG8:doc/images/$(TILE_ECO_SIGNOFF).png
