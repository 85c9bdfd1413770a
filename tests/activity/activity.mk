# SRAM read register activity in Verilator

ifndef SIM_FILES
include tools/sim.mk
endif

ACTIVITY_BUILD ?= build/activity/$(or $(DESIGN),peq)
ACTIVITY_THREADS ?= 3
ACTIVITY_TIMEOUT ?= 120
ACTIVITY_MONITOR := tests/activity/peq_read_activity.sv
ACTIVITY_BINARY := $(ACTIVITY_BUILD)/verilator/V$(SIM_TOP)
ACTIVITY_PERIOD := $(patsubst +period_ns=%,%,$(SIM_PERIOD))

# Runs as test:seed, with the seeds of the bench runs
ACTIVITY_RUNS ?= manual:2 workload:1

.PHONY: activity report-read-power

# Build the bench with the monitor bound into the design's top
$(ACTIVITY_BINARY): $(SIM_FILES) $(DESIGN_JSON) $(ACTIVITY_MONITOR) tests/activity/activity.mk
	@test -n "$(strip $(SIM_TOP))" -a -n "$(strip $(TOP))" || { echo "activity: FAIL, no bench top or design top in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(@D)
	@echo "activity: building $@ around $(TOP)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique +define+FUNCTIONAL +define+ACTIVITY_TOP=$(TOP) $(SIM_INCDIRS) \
	  --top-module $(SIM_TOP) -j $(ACTIVITY_THREADS) \
	  --Mdir $(@D) $(SIM_FILES) $(ACTIVITY_MONITOR) > $(ACTIVITY_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(ACTIVITY_BUILD)/build.log; echo "activity: FAIL, no build"; exit 1; }

# Run each test with the monitor
# A run counts when the bench passes, the binary exits 0 and the monitor closes with its summary.
# The monitor prints its lines after the bench's verdict, so the verdict is read without them.
activity: $(ACTIVITY_BINARY)
	@status=0; \
	for entry in $(ACTIVITY_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  log=$(ACTIVITY_BUILD)/$$run.log; \
	  echo "activity: running $$run of $(DESIGN) with seed $$seed at $(ACTIVITY_PERIOD) ns"; \
	  code=0; \
	  timeout $(ACTIVITY_TIMEOUT) $(ACTIVITY_BINARY) +test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 || code=$$?; \
	  grep '^activity:' $$log || true; \
	  grep -v '^activity:' $$log > $$log.bench; \
	  if [ $$code -ne 0 ]; then \
	    echo "activity $$run: FAIL, exit code $$code (see $$log)"; status=1; \
	  elif ! ( $(call sim_verdict,$$log.bench,activity $$run bench) ) > /dev/null; then \
	    echo "activity $$run: FAIL, the bench did not pass (see $$log)"; status=1; \
	  elif grep -q '^activity: FAIL' $$log || ! grep -q '^activity: measured' $$log; then \
	    echo "activity $$run: FAIL, no measurement (see $$log)"; status=1; \
	  else \
	    echo "activity $$run: pass"; \
	  fi; \
	done; exit $$status

# Price the read register gates on the final layout from the activity runs
ACTIVITY_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ACTIVITY_VIEWS := $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef

report-read-power: activity $(ACTIVITY_VIEWS)
	python3 tests/activity/read_gate_power.py --liberty $(ACTIVITY_LIBERTY) --netlist $(VIEWS)/$(TOP).v \
	  --spef $(VIEWS)/$(TOP)_slow.spef --spef $(VIEWS)/$(TOP)_fast.spef --period $(ACTIVITY_PERIOD) \
	  $(foreach entry,$(ACTIVITY_RUNS),$(ACTIVITY_BUILD)/$(firstword $(subst :, ,$(entry))).log)
