# Testbench runs in Verilator and Poppy

PDK_ROOT ?= /opt/pdk
SIM_BUILD ?= build/verification
SIM_THREADS ?= 3
SIM_RANDOM_SEEDS ?= 11 12 13

# Read a field of a description, with a list given as words
json_field ?= $(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda item, key: item[key], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

# Design description, where the Makefile has not read it
DESIGN ?= peq
DESIGN_JSON ?= $(if $(filter peq,$(DESIGN)),design.json,design_$(DESIGN).json)
TOP ?= $(call json_field,$(DESIGN_JSON),top)
RTL ?= $(call json_field,$(DESIGN_JSON),files)
RTL_INC ?= $(call json_field,$(DESIGN_JSON),inc)
SRAM_MASTERS ?= $(call json_field,$(DESIGN_JSON),macros)

# Models of the memories that the design lists
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(foreach master,$(SRAM_MASTERS),$(SRAM_VERILOG)/$(master).v) \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SIM_OUT := $(SIM_BUILD)/$(DESIGN)
SIM_TOP := $(call json_field,$(DESIGN_JSON),bench top)
SIM_CELL_MODELS := tb/cells/sg13g2_slgcp_1.v
SIM_RTL := $(RTL)
SIM_INCDIRS := $(addprefix +incdir+,$(RTL_INC))
SIM_BENCH_FILES := $(call json_field,$(DESIGN_JSON),bench files)
SIM_FILES := $(SIM_RTL) $(SRAM_MODELS) $(SIM_CELL_MODELS) $(SIM_BENCH_FILES)

# Runs as test:seed; the clock period is added last, as sign-off does
SIM_RUNS ?= workload:1 manual:2 resets:3 meeting:4 sweep:6 extremes:5 clip:8
SIM_PERIOD ?= +period_ns=$(shell python3 -c "import json, sys; print(next(c['period_ns'] for c in json.load(open(sys.argv[1]))['clocks'] if c['port'] == 'clk'))" $(DESIGN_JSON))

SIM_VERILATOR := $(SIM_OUT)/verilator/V$(SIM_TOP)

# A run passes when its last line of its own is BENCH PASS and nothing failed
define sim_verdict
if grep -q 'BENCH FAIL' $(1) || [ "$$(grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1)" != "BENCH PASS" ]; then \
  echo "$(2): FAIL (see $(1))"; exit 1; \
else \
  echo "$(2): pass"; \
fi
endef

# Stop where the description gave no file list or no bench
define sim_inputs
@test -n "$(strip $(SIM_RTL))" || { echo "$(1): FAIL, no RTL files in $(DESIGN_JSON)"; exit 1; }
@test -n "$(strip $(SIM_TOP))" -a -n "$(strip $(SIM_BENCH_FILES))" || { echo "$(1): FAIL, no bench in $(DESIGN_JSON)"; exit 1; }
endef

.PHONY: bench bench-verilator bench-four-state bench-random model-test

bench: model-test bench-verilator bench-four-state

model-test: model/peq_model_pkg.sv tb/peq_model_test.sv
	@mkdir -p $(SIM_BUILD)/model
	@timeout 300 poppy sim --timescale 1ns/1ps --top peq_model_test model/peq_model_pkg.sv \
	  tb/peq_model_test.sv > $(SIM_BUILD)/model/test.log 2>&1 || true
	@if grep -q 'MODEL FAIL' $(SIM_BUILD)/model/test.log || ! grep -qx 'MODEL PASS' $(SIM_BUILD)/model/test.log; then \
	  cat $(SIM_BUILD)/model/test.log; echo "model test: FAIL"; exit 1; \
	else \
	  echo "model test: pass"; \
	fi

$(SIM_VERILATOR): $(SIM_FILES) $(DESIGN_JSON) tools/sim.mk
	$(call sim_inputs,bench-verilator)
	@mkdir -p $(@D)
	@echo "bench-verilator: building $(SIM_TOP) of $(DESIGN)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique +define+FUNCTIONAL $(SIM_INCDIRS) --top-module $(SIM_TOP) -j $(SIM_THREADS) \
	  --Mdir $(@D) $(SIM_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

bench-verilator: $(SIM_VERILATOR)
	@status=0; \
	for entry in $(SIM_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  log=$(SIM_OUT)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  echo "verilator: $$run"; \
	  timeout 120 $(SIM_VERILATOR) +test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 || true; \
	  echo "$$run took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	  grep '^FIGURE' $$log || true; \
	  ( $(call sim_verdict,$$log,verilator $$run) ) || status=1; \
	done; exit $$status

bench-four-state: $(SIM_FILES) $(DESIGN_JSON)
	$(call sim_inputs,bench-four-state)
	@mkdir -p $(SIM_OUT)/poppy
	@status=0; \
	for entry in $(SIM_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  log=$(SIM_OUT)/poppy/$$run.log; \
	  echo "poppy: $$run"; \
	  timeout 900 poppy sim --timescale 1ns/1ps +define+FUNCTIONAL $(SIM_INCDIRS) --top $(SIM_TOP) --seed $$seed \
	    --threads $(SIM_THREADS) $(SIM_FILES) +test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 || true; \
	  ( $(call sim_verdict,$$log,poppy $$run) ) || status=1; \
	done; exit $$status

# Random start states: the design alone in Poppy, everything in Verilator
bench-random: $(SIM_FILES) $(DESIGN_JSON) $(SIM_VERILATOR)
	@mkdir -p $(SIM_OUT)/random
	@status=0; \
	for seed in $(SIM_RANDOM_SEEDS); do \
	  for entry in $(SIM_RUNS); do \
	    run=$${entry%%:*}; \
	    log=$(SIM_OUT)/random/verilator-$$run-$$seed.log; \
	    timeout 120 $(SIM_VERILATOR) +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$run +seed=$$seed \
	      $(SIM_PERIOD) > $$log 2>&1 || true; \
	    ( $(call sim_verdict,$$log,verilator random $$seed $$run) ) || status=1; \
	    log=$(SIM_OUT)/random/$$run-$$seed.log; \
	    echo "poppy random start $$seed: $$run"; \
	    timeout 900 poppy sim --timescale 1ns/1ps +define+FUNCTIONAL $(SIM_INCDIRS) --top $(SIM_TOP) --seed $$seed \
	      --two-state=random:$$seed --two-state-module $(TOP) --threads $(SIM_THREADS) \
	      $(SIM_FILES) +test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 || true; \
	    ( $(call sim_verdict,$$log,poppy random $$seed $$run) ) || status=1; \
	  done; \
	done; exit $$status
