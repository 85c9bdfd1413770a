# SRAM read register activity in Verilator

ifndef SIM_FILES
include tools/sim.mk
endif

ACTIVITY_BUILD ?= build/activity
ACTIVITY_THREADS ?= 3
ACTIVITY_TIMEOUT ?= 120
ACTIVITY_MONITOR := tests/activity/peq_read_activity.sv
ACTIVITY_BINARY := $(ACTIVITY_BUILD)/verilator/Vpeq_tb

# Runs as test:seed, with the seeds of the bench runs
ACTIVITY_RUNS ?= manual:2 workload:1

.PHONY: activity report-read-power

$(ACTIVITY_BINARY): $(SIM_FILES) $(ACTIVITY_MONITOR) tests/activity/activity.mk
	@mkdir -p $(ACTIVITY_BUILD)/verilator
	@echo "activity: building $(ACTIVITY_BINARY)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique +define+FUNCTIONAL --top-module peq_tb -j $(ACTIVITY_THREADS) \
	  --Mdir $(ACTIVITY_BUILD)/verilator $(SIM_FILES) $(ACTIVITY_MONITOR) > $(ACTIVITY_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(ACTIVITY_BUILD)/build.log; echo "activity: FAIL, no build"; exit 1; }

# A run counts when the bench passes, the binary exits 0 and the monitor closes with its summary
activity: $(ACTIVITY_BINARY)
	@status=0; \
	for entry in $(ACTIVITY_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  log=$(ACTIVITY_BUILD)/$$run.log; \
	  echo "activity: running $$run with seed $$seed"; \
	  code=0; \
	  timeout $(ACTIVITY_TIMEOUT) $(ACTIVITY_BINARY) +test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 || code=$$?; \
	  grep '^activity:' $$log || true; \
	  if [ $$code -ne 0 ]; then \
	    echo "activity $$run: FAIL, exit code $$code (see $$log)"; status=1; \
	  elif grep -q 'BENCH FAIL' $$log || ! grep -qx 'BENCH PASS' $$log; then \
	    echo "activity $$run: FAIL, the bench did not pass (see $$log)"; status=1; \
	  elif grep -q '^activity: FAIL' $$log || ! grep -q '^activity: measured' $$log; then \
	    echo "activity $$run: FAIL, no measurement (see $$log)"; status=1; \
	  else \
	    echo "activity $$run: pass"; \
	  fi; \
	done; exit $$status

# Price the read register gates on the final layout from the activity runs
ACTIVITY_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

report-read-power: activity $(VIEWS)/peq_top.v $(VIEWS)/peq_top_slow.spef $(VIEWS)/peq_top_fast.spef
	python3 tests/activity/read_gate_power.py --liberty $(ACTIVITY_LIBERTY) --netlist $(VIEWS)/peq_top.v \
	  --spef $(VIEWS)/peq_top_slow.spef --spef $(VIEWS)/peq_top_fast.spef \
	  $(foreach entry,$(ACTIVITY_RUNS),$(ACTIVITY_BUILD)/$(firstword $(subst :, ,$(entry))).log)
