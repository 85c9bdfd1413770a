# Workload power of the final layout from the flow

# The testbench's workload runs on the final netlist in Verilator, with the cells' Liberty
# functions and no delays, and a monitor bound into the netlist counts the transitions and the
# high time of every net into a SAIF file over the whole run, the window that sign-off's power
# check counts. Verilator's own SAIF or VCD trace of this netlist stops with an internal error
# in V3Localize (Verilator 5.046), because the clock gates' outputs follow the clocks that the
# bench drives inside a fork, so the monitor writes the file itself. The final layout is then
# read at the typical corner with extracted wires, and every pin takes the activity of its own
# net. The report calls its figure a flow figure, since sign-off's comes from its own timer.
POWER_BUILD ?= build/power-flow/$(or $(DESIGN),peq)
POWER_PERIOD ?= $(patsubst +period_ns=%,%,$(SIM_PERIOD))
POWER_THREADS := 4
POWER_TOP := $(or $(TOP),peq_top)
POWER_BENCH := $(or $(SIM_TOP),peq_tb)
POWER_NETLIST := $(VIEWS)/$(POWER_TOP).v
POWER_MONITOR := tests/activity/peq_net_activity.sv
POWER_BIND := $(POWER_BUILD)/net_bind.sv
POWER_NAMES := $(POWER_BUILD)/net_names.txt
POWER_BINARY := $(POWER_BUILD)/verilator/V$(POWER_BENCH)
POWER_SAIF := $(POWER_BUILD)/workload_$(POWER_PERIOD).saif

# Name a folder that holds typ.spef to read its wires instead of extracting the layout
POWER_PARASITICS ?=
# Folder in which report-power-flow keeps the typ.spef that it extracts, for report-power-timer
POWER_WIRES := $(POWER_BUILD)/parasitics

.PHONY: report-power-flow

# List every net of the netlist for the monitor
$(POWER_BIND) $(POWER_NAMES) &: $(POWER_NETLIST) tests/activity/net_list.py
	@mkdir -p $(POWER_BUILD)
	@python3 tests/activity/net_list.py $(POWER_NETLIST) --top $(POWER_TOP) --bind $(POWER_BIND) --names $(POWER_NAMES)

# Build the bench around the netlist
# The clock gate keeps its own model from tb/cells, since Liberty gives it no function.
$(POWER_BINARY): $(SIM_BENCH_FILES) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) $(POWER_NETLIST) $(POWER_MONITOR) \
  $(POWER_BIND) tests/activity/power_flow.mk
	@mkdir -p $(@D)
	@echo "report-power-flow: building $@ around $(POWER_NETLIST)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique +define+FUNCTIONAL --top-module $(POWER_BENCH) -j $(POWER_THREADS) \
	  --Mdir $(@D) $(SIM_BENCH_FILES) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) $(POWER_NETLIST) \
	  $(POWER_MONITOR) $(POWER_BIND) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; echo "report-power-flow: FAIL, no build"; exit 1; }

# Run the workload, then report the power from its activity
# The monitor prints its closing line after the bench's verdict, so the verdict is read
# without the monitor's lines.
report-power-flow: $(POWER_BINARY) $(POWER_NAMES) $(BUILD)/6_final.odb
	@echo "report-power-flow: workload on the final netlist at clk $(POWER_PERIOD) ns"
	@log=$(POWER_BUILD)/workload_$(POWER_PERIOD).log; \
	rm -f $(POWER_SAIF); code=0; \
	timeout 600 $(POWER_BINARY) +test=workload +seed=1 +period_ns=$(POWER_PERIOD) \
	  +net_names=$(POWER_NAMES) +net_activity=$(POWER_SAIF) > $$log 2>&1 || code=$$?; \
	if [ $$code -ne 0 ]; then echo "report-power-flow: FAIL, the workload exited with $$code (see $$log)"; exit 1; fi; \
	grep -v '^net_activity:' $$log > $$log.bench; \
	$(call sim_verdict,$$log.bench,report-power-flow workload); \
	grep -h '^net_activity:' $$log; \
	if grep -q '^net_activity: FAIL' $$log || ! grep -q '^net_activity: wrote' $$log; then \
	  echo "report-power-flow: FAIL, no activity written (see $$log)"; exit 1; \
	fi
	@log=$(POWER_BUILD)/report_power_flow_$(POWER_PERIOD).log; \
	env REPORT_STAGE=6_final.odb POWER_SAIF=$(POWER_SAIF) POWER_PERIOD=$(POWER_PERIOD) POWER_THREADS=$(POWER_THREADS) \
	  POWER_PARASITICS=$(POWER_PARASITICS) POWER_KEEP=$(POWER_WIRES) POWER_CLOCK_CELLS=$(POWER_WIRES)/clock_cells.txt \
	  $(RUN_LAYOUT) scripts/report_power_flow.tcl > $$log 2>&1 \
	  || { tail -n 20 $$log; echo "report-power-flow: FAIL, see $$log"; exit 1; }; \
	grep -h '^report_power_flow:' $$log

# Read the same activity and wires in OpenROAD's timer, the tool that sign-off's power check runs
# The layout tool counts less internal power in the registers than the timer, so the timer's
# figure is the one to set beside sign-off's. It reads the final DEF, the wires that the layout
# tool extracted for report-power-flow and the list of the clock trees' cells that it wrote.
.PHONY: report-power-timer

report-power-timer: report-power-flow
	@log=$(POWER_BUILD)/report_power_timer_$(POWER_PERIOD).log; \
	env REPORT_STAGE=6_final.odb POWER_TOOL=timer POWER_SAIF=$(POWER_SAIF) POWER_PERIOD=$(POWER_PERIOD) \
	  POWER_THREADS=$(POWER_THREADS) POWER_PARASITICS=$(or $(POWER_PARASITICS),$(POWER_WIRES)) \
	  POWER_CLOCK_CELLS=$(POWER_WIRES)/clock_cells.txt \
	  openroad -no_splash -exit scripts/report_power_flow.tcl > $$log 2>&1 \
	  || { tail -n 20 $$log; echo "report-power-timer: FAIL, see $$log"; exit 1; }; \
	grep -h '^report_power_flow:' $$log | sed 's/^report_power_flow:/report_power_timer:/'; \
	grep -q '^report_power_flow: total' $$log || { echo "report-power-timer: FAIL, no total in $$log"; exit 1; }
