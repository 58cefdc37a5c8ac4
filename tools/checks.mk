# Project checks on Poppy: the four-state reset check of the RTL and the scan
# shift through the routed netlists. Included by the top Makefile.

POPPY ?= poppy
CHECKS ?= build/checks
CHECK_SIM = $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) --cache $(CHECKS)/sim_cache --seed 1
CHECK_RTL = rtl/slv_pkg.sv $(filter-out rtl/slv_pkg.sv,$(sort $(wildcard rtl/slv_*.sv))) $(sort $(wildcard tb/models/*.sv))
CHECK_CELLS = $(CHECKS)/cells/asap7_cells.v
CHECK_FLOW_HOME ?= /opt/orfs/flow
CHECK_STDCELL = $(sort $(wildcard $(CHECK_FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# routed netlists, named here so that the include may stand anywhere
CHECK_TILE_NETLIST ?= build/tile/orfs/results/asap7/slv_tile/base/6_final.v
CHECK_CLUSTER_NETLIST ?= build/cluster/flow/results/asap7/slv_cluster/base/6_final.v

.PHONY: reset-check reset-check-fault scan-shift-tile scan-shift-tile-fault scan-shift-cluster scan-shift-cluster-fault

# reset
reset-check:
	mkdir -p $(CHECKS)/reset
	$(CHECK_SIM) $(CHECK_RTL) tb/slv_reset_check_tb.sv --top slv_reset_check_tb \
		> $(CHECKS)/reset/reset_check.log 2>&1 || { tail -25 $(CHECKS)/reset/reset_check.log; exit 1; }
	grep -B1 '^RESET CHECK PASS$$' $(CHECKS)/reset/reset_check.log

# A copy of the APB bank whose reset leaves apb_pslverr alone must fail.
reset-check-fault:
	mkdir -p $(CHECKS)/reset/fault
	sed "0,/apb_pslverr <= 1'b0;/{/apb_pslverr <= 1'b0;/d}" rtl/slv_apb_bank.sv > $(CHECKS)/reset/fault/slv_apb_bank.sv
	! cmp -s rtl/slv_apb_bank.sv $(CHECKS)/reset/fault/slv_apb_bank.sv
	! $(CHECK_SIM) $(filter-out rtl/slv_apb_bank.sv,$(CHECK_RTL)) $(CHECKS)/reset/fault/slv_apb_bank.sv \
		tb/slv_reset_check_tb.sv --top slv_reset_check_tb > $(CHECKS)/reset/fault/reset_check.log 2>&1
	grep -m3 'unknown apb_pslverr' $(CHECKS)/reset/fault/reset_check.log
	grep 'RESET CHECK FAIL' $(CHECKS)/reset/fault/reset_check.log

# The kit ships RVT cell models only. The other flavours behave alike, so
# they are renamed copies, made at run time outside the repository.
$(CHECK_CELLS): $(CHECK_STDCELL)
	mkdir -p $(dir $@)
	test -n "$(CHECK_STDCELL)"
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CHECK_STDCELL); done > $@

# scan shift, expectations from the netlist's trace
scan_shift = $(CHECK_SIM) -nospecify $(1) $(CHECK_CELLS) $(2) tb/slv_scan_shift_tb.sv --top slv_scan_shift_tb -f $(3)

scan-shift-tile: $(CHECK_TILE_NETLIST) $(CHECK_CELLS)
	mkdir -p $(CHECKS)/scan
	$(or $(PYTHON),python3) scripts/scan_chains.py --netlist $(CHECK_TILE_NETLIST) --top slv_tile --chains 4 \
		--plusargs $(CHECKS)/scan/tile.args
	$(call scan_shift,,$(CHECK_TILE_NETLIST),$(CHECKS)/scan/tile.args) > $(CHECKS)/scan/tile.log 2>&1 \
		|| { tail -25 $(CHECKS)/scan/tile.log; exit 1; }
	grep -B1 '^SCAN SHIFT PASS$$' $(CHECKS)/scan/tile.log

# a copy of the netlist with one scan input cut
scan-shift-tile-fault: scan-shift-tile
	awk '/\.SI\(/ && ++count == 2000 { sub(/\.SI\([^)]*\)/, ".SI()") } 1' $(CHECK_TILE_NETLIST) > $(CHECKS)/scan/tile_cut.v
	! cmp -s $(CHECK_TILE_NETLIST) $(CHECKS)/scan/tile_cut.v
	! $(call scan_shift,,$(CHECKS)/scan/tile_cut.v,$(CHECKS)/scan/tile.args) > $(CHECKS)/scan/tile_cut.log 2>&1
	grep -m3 '^chain' $(CHECKS)/scan/tile_cut.log
	grep 'SCAN SHIFT FAIL' $(CHECKS)/scan/tile_cut.log

CLUSTER_SCAN_NETLISTS = tb/models/fakeram_256x64.sv $(CHECK_TILE_NETLIST)
scan-shift-cluster: $(CHECK_CLUSTER_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_CELLS)
	mkdir -p $(CHECKS)/scan
	$(or $(PYTHON),python3) scripts/scan_chains.py --netlist $(CHECK_TILE_NETLIST) --netlist $(CHECK_CLUSTER_NETLIST) \
		--top slv_cluster --chains 6 --plusargs $(CHECKS)/scan/cluster.args
	$(call scan_shift,+define+SCAN_CLUSTER,$(CLUSTER_SCAN_NETLISTS) $(CHECK_CLUSTER_NETLIST),$(CHECKS)/scan/cluster.args) \
		> $(CHECKS)/scan/cluster.log 2>&1 || { tail -25 $(CHECKS)/scan/cluster.log; exit 1; }
	grep -B1 '^SCAN SHIFT PASS$$' $(CHECKS)/scan/cluster.log

scan-shift-cluster-fault: scan-shift-cluster
	awk '/\.SI\(/ && ++count == 3000 { sub(/\.SI\([^)]*\)/, ".SI()") } 1' $(CHECK_CLUSTER_NETLIST) > $(CHECKS)/scan/cluster_cut.v
	! cmp -s $(CHECK_CLUSTER_NETLIST) $(CHECKS)/scan/cluster_cut.v
	! $(call scan_shift,+define+SCAN_CLUSTER,$(CLUSTER_SCAN_NETLISTS) $(CHECKS)/scan/cluster_cut.v,$(CHECKS)/scan/cluster.args) \
		> $(CHECKS)/scan/cluster_cut.log 2>&1
	grep -m3 '^chain' $(CHECKS)/scan/cluster_cut.log
	grep 'SCAN SHIFT FAIL' $(CHECKS)/scan/cluster_cut.log
