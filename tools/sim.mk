# Testbench runs on Poppy, one log a run, and a lint of both benches.
# Included by the top Makefile; every path is relative to the repository root.

POPPY ?= poppy
VERILATOR ?= verilator
SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 1.25

SIM_RTL = rtl/slv_pkg.sv $(filter-out rtl/slv_pkg.sv,$(sort $(wildcard rtl/slv_*.sv))) $(sort $(wildcard tb/models/*.sv))
SIM_OPTIONS = --timescale 1ns/1ps --threads 1 --build-threads 1 --cache $(SIM_DIR)/cache --seed $(SIM_SEED)

TILE_RUNS = round_trip collision load detector reset workload ops events host dcm
CLUSTER_RUNS = workload ops events host dcm readback busy apb_reset core_reset backpressure event_stall realign
CASE_FILES = $(wildcard tests/cases/*/*.hex)

TILE_LOGS = $(foreach run,$(TILE_RUNS),$(SIM_DIR)/slv_tile_tb.$(run).log)
CLUSTER_LOGS = $(foreach run,$(CLUSTER_RUNS),$(SIM_DIR)/slv_cluster_tb.$(run).log)

.PHONY: sim-tile sim-cluster lint-bench

sim-tile: $(TILE_LOGS)
	@grep -h '^FIGURE' $(TILE_LOGS) || true

sim-cluster: $(CLUSTER_LOGS)
	@grep -h '^FIGURE' $(CLUSTER_LOGS) || true

# A run passes when it exits 0 and its last line is BENCH PASS.
define run_bench
	@mkdir -p $(SIM_DIR)
	$(POPPY) sim $(SIM_OPTIONS) $(SIM_RTL) $< --top $(basename $(notdir $<)) +test=$* \
	  +period_ns=$(SIM_PERIOD_NS) > $@.part 2>&1 || (tail -5 $@.part; false)
	@test "$$(tail -1 $@.part)" = "BENCH PASS" || (tail -5 $@.part; false)
	@mv $@.part $@
	@echo "$(basename $(notdir $<)) $*: BENCH PASS"
endef

$(SIM_DIR)/slv_tile_tb.%.log: tb/slv_tile_tb.sv $(SIM_RTL) $(CASE_FILES)
	$(run_bench)

$(SIM_DIR)/slv_cluster_tb.%.log: tb/slv_cluster_tb.sv $(SIM_RTL) $(CASE_FILES)
	$(run_bench)

# Verilator is the simulator that sign-off runs, so the benches must lint clean
# there too. Warnings in the RTL are the RTL lint's business and are waived here.
LINT_WAIVERS = -Wno-INITIALDLY -Wno-BLKSEQ -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT -Wno-ZERODLY -Wno-SYNCASYNCNET

lint-bench:
	@mkdir -p $(SIM_DIR)
	printf '`verilator_config\nlint_off -file "rtl/*"\nlint_off -file "tb/models/*"\n' > $(SIM_DIR)/rtl_waiver.vlt
	$(POPPY) sim --lint-only --timescale 1ns/1ps $(SIM_RTL) tb/slv_tile_tb.sv --top slv_tile_tb
	$(POPPY) sim --lint-only --timescale 1ns/1ps $(SIM_RTL) tb/slv_cluster_tb.sv --top slv_cluster_tb
	$(VERILATOR) --lint-only --timing --timescale 1ns/1ps -Wall $(LINT_WAIVERS) $(SIM_DIR)/rtl_waiver.vlt \
	  $(SIM_RTL) tb/slv_tile_tb.sv --top slv_tile_tb
	$(VERILATOR) --lint-only --timing --timescale 1ns/1ps -Wall $(LINT_WAIVERS) $(SIM_DIR)/rtl_waiver.vlt \
	  $(SIM_RTL) tb/slv_cluster_tb.sv --top slv_cluster_tb

# An ECO revision's cluster bench on its patched copy of the sources, at
# seeds 1 to 3 (make eco-sim after make eco-src, make eco2-sim for the
# second revision, which adds the counter's wrap)
ECO_SIM_DIR ?= $(ECO)/sim
ECO_SIM_SRC ?= $(ECO)/src
ECO_SIM_RTL = $(ECO_SIM_SRC)/rtl/slv_pkg.sv $(filter-out $(ECO_SIM_SRC)/rtl/slv_pkg.sv,$(sort $(wildcard $(ECO_SIM_SRC)/rtl/slv_*.sv))) \
	$(sort $(wildcard $(ECO_SIM_SRC)/tb/models/*.sv))
ECO_SIM_SEEDS ?= 1 2 3
# With ECO_SIM_WHITE_BOX set, the bench is built with its runs that hold
# flops inside the cluster, which sign-off's bench may not do.
ECO_SIM_DEFINES = $(if $(ECO_SIM_WHITE_BOX),-DSLV_WHITE_BOX)
ECO_SIM_RUNS ?= $(CLUSTER_RUNS) $(ECO_EXTRA_RUNS)
ECO_SIM_LOGS = $(foreach seed,$(ECO_SIM_SEEDS),$(foreach run,$(ECO_SIM_RUNS),$(ECO_SIM_DIR)/seed$(seed)/$(run).log))

.PHONY: eco-sim
eco-sim: $(ECO_SIM_LOGS)
	@echo "eco-sim: $(words $(ECO_SIM_LOGS)) runs passed"

$(ECO_SIM_DIR)/seed%.log: FORCE
	@mkdir -p $(dir $@)
	$(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --cache $(ECO_SIM_DIR)/cache \
	  --seed $(patsubst seed%,%,$(notdir $(patsubst %/,%,$(dir $@)))) $(ECO_SIM_RTL) $(ECO_SIM_DEFINES) $(ECO_SIM_SRC)/tb/slv_cluster_tb.sv \
	  --top slv_cluster_tb +test=$(basename $(notdir $@)) +period_ns=$(SIM_PERIOD_NS) \
	  > $@.part 2>&1 || (tail -5 $@.part; false)
	@test "$$(tail -1 $@.part)" = "BENCH PASS" || (tail -5 $@.part; false)
	@mv $@.part $@

# Release 1.2 at short program lengths: the short-program bench on the ECO
# revision's copy, one run a length with the model's reference data, and
# the counter's wrap at two lengths. Lengths below the minimum are expected
# to fail; the table records each verdict, and the target fails only when a
# run ends without one.
SHORT_DIR ?= build/short_program
SHORT_SRC ?= build/eco/src
SHORT_PROG_LENS ?= 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 31
SHORT_WRAP_LENS ?= 10 31
SHORT_RTL = $(SHORT_SRC)/rtl/slv_pkg.sv $(filter-out $(SHORT_SRC)/rtl/slv_pkg.sv,$(sort $(wildcard $(SHORT_SRC)/rtl/slv_*.sv))) \
	$(sort $(wildcard $(SHORT_SRC)/tb/models/*.sv))
SHORT_LOGS = $(foreach n,$(SHORT_PROG_LENS),$(SHORT_DIR)/prog_len_$(n).log) \
	$(foreach n,$(SHORT_WRAP_LENS),$(SHORT_DIR)/wrap_$(n).log)

.PHONY: short-program
short-program: $(SHORT_LOGS)
	@for log in $(SHORT_LOGS); do \
		grep -h '^SHORT PROGRAM [0-9]* \(PASS\|FAIL\)' $$log | sed "s|^|$$(basename $$log .log): |"; \
	done | tee $(SHORT_DIR)/table.txt
	@test "$$(wc -l < $(SHORT_DIR)/table.txt)" = "$(words $(SHORT_LOGS))"

# prog_len or wrap, PROG_LEN, further plusargs
define short_program_run
	@mkdir -p $(SHORT_DIR)/cases
	$(PYTHON) scripts/short_program_cases.py --source $(SHORT_SRC) --length $$(( $(2) + 1 )) \
		--out $(SHORT_DIR)/cases/$(1)_$(2) > $(SHORT_DIR)/cases/$(1)_$(2).txt
	$(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --cache $(SHORT_DIR)/cache_$(1)_$(2) --seed 1 \
	  $(SHORT_RTL) tb/slv_short_program_tb.sv --top slv_short_program_tb +prog_len=$(2) \
	  +case=$(abspath $(SHORT_DIR))/cases/$(1)_$(2) +period_ns=$(SIM_PERIOD_NS) $(3) > $@.part 2>&1 || true
	@test "$$(tail -1 $@.part)" = "BENCH DONE" || (tail -5 $@.part; false)
	@mv $@.part $@
endef

$(SHORT_DIR)/prog_len_%.log: tb/slv_short_program_tb.sv scripts/short_program_cases.py | eco-src
	$(call short_program_run,prog_len,$*)

$(SHORT_DIR)/wrap_%.log: tb/slv_short_program_tb.sv scripts/short_program_cases.py | eco-src
	$(call short_program_run,wrap,$*,+wrap)

# A bench run on a patched copy of the sources, one log a run: source folder,
# bench, test, seed, cache folder, log. The run passes when its last line is
# BENCH PASS.
define run_copy_bench
	@mkdir -p $(dir $(6)) $(5)
	$(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --cache $(5) --seed $(4) \
	  $(1)/rtl/slv_pkg.sv $(filter-out $(1)/rtl/slv_pkg.sv,$(sort $(wildcard $(1)/rtl/slv_*.sv))) \
	  $(sort $(wildcard $(1)/tb/models/*.sv)) $(1)/tb/$(2).sv --top $(2) +test=$(3) +period_ns=$(SIM_PERIOD_NS) \
	  > $(6).part 2>&1 || (tail -5 $(6).part; false)
	@test "$$(tail -1 $(6).part)" = "BENCH PASS" || (tail -5 $(6).part; false)
	@mv $(6).part $(6)
endef
