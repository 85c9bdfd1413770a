# Testbench runs in Verilator and Poppy

PDK_ROOT ?= /opt/pdk
SIM_BUILD ?= build/verification
SIM_THREADS ?= 3
SIM_RANDOM_SEEDS ?= 11 12 13

SIM_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CELL_MODELS := tb/cells/sg13g2_slgcp_1.v
SIM_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH_FILES := $(shell cat tb/files.f)
SIM_FILES := $(SIM_RTL) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(SIM_BENCH_FILES)

# Runs as test:seed; the clock period is added last, as sign-off does
SIM_RUNS ?= workload:1 manual:2 resets:3 meeting:4 sweep:6 extremes:5 clip:8
SIM_PERIOD ?= +period_ns=$(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'))")

SIM_VERILATOR := $(SIM_BUILD)/verilator/Vpeq_tb

# A run passes when its last line of its own is BENCH PASS and nothing failed
define sim_verdict
if grep -q 'BENCH FAIL' $(1) || [ "$$(grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1)" != "BENCH PASS" ]; then \
  echo "$(2): FAIL (see $(1))"; exit 1; \
else \
  echo "$(2): pass"; \
fi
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

$(SIM_VERILATOR): $(SIM_FILES) tb/files.f tools/sim.mk
	@mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique +define+FUNCTIONAL --top-module peq_tb -j $(SIM_THREADS) \
	  --Mdir $(SIM_BUILD)/verilator $(SIM_FILES) > $(SIM_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(SIM_BUILD)/verilator/build.log; exit 1; }

bench-verilator: $(SIM_VERILATOR)
	@status=0; \
	for entry in $(SIM_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  log=$(SIM_BUILD)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  echo "verilator: $$run"; \
	  timeout 120 $(SIM_VERILATOR) +test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 || true; \
	  echo "$$run took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	  grep '^FIGURE' $$log || true; \
	  ( $(call sim_verdict,$$log,verilator $$run) ) || status=1; \
	done; exit $$status

bench-four-state: $(SIM_FILES) tb/files.f
	@mkdir -p $(SIM_BUILD)/poppy
	@status=0; \
	for entry in $(SIM_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  log=$(SIM_BUILD)/poppy/$$run.log; \
	  echo "poppy: $$run"; \
	  timeout 900 poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --top peq_tb --seed $$seed \
	    --threads $(SIM_THREADS) $(SIM_FILES) +test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 || true; \
	  ( $(call sim_verdict,$$log,poppy $$run) ) || status=1; \
	done; exit $$status

# Random start states: the design alone in Poppy, everything in Verilator
bench-random: $(SIM_FILES) tb/files.f $(SIM_VERILATOR)
	@mkdir -p $(SIM_BUILD)/random
	@status=0; \
	for seed in $(SIM_RANDOM_SEEDS); do \
	  for entry in $(SIM_RUNS); do \
	    run=$${entry%%:*}; \
	    log=$(SIM_BUILD)/random/verilator-$$run-$$seed.log; \
	    timeout 120 $(SIM_VERILATOR) +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$run +seed=$$seed \
	      $(SIM_PERIOD) > $$log 2>&1 || true; \
	    ( $(call sim_verdict,$$log,verilator random $$seed $$run) ) || status=1; \
	    log=$(SIM_BUILD)/random/$$run-$$seed.log; \
	    echo "poppy random start $$seed: $$run"; \
	    timeout 900 poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --top peq_tb --seed $$seed \
	      --two-state=random:$$seed --two-state-module peq_top --threads $(SIM_THREADS) \
	      $(SIM_FILES) +test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 || true; \
	    ( $(call sim_verdict,$$log,poppy random $$seed $$run) ) || status=1; \
	  done; \
	done; exit $$status
