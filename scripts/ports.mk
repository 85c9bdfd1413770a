# Port loading

# Checks of the port loading rule, which peq14 carries from release 6.0 and peq from 7.0
PORT_CHECKS := check-pin-loads check-pin-loads-fault report-port-cells report-port-cells-fault

.PHONY: check-pin-loads check-pin-loads-fault report-port-cells report-port-cells-fault

# Hold every pin of the committed Liberty models to the specification's table
# The committed models are the ones the chip receives, so the check reads them and not the build's.
# peq_eco, the metal-only change of peq, keeps peq's pin cells.
PORT_TABLE := --spec doc/spec.rst --section 'Port cells of $(if $(filter peq_eco,$(DESIGN)),peq,$(DESIGN))'

check-pin-loads:
	python3 scripts/check_pin_loads.py $(COMMITTED_VIEWS_DIR)/$(TOP)_slow.lib $(COMMITTED_VIEWS_DIR)/$(TOP)_fast.lib $(PORT_TABLE)

# Run the load check on the models of release 5.0, whose input buffers stand near the logic
# The models are read from release 5.0's commit, c250a04, as test inputs.
PORTS_RELEASE50 := c250a04
PORT_FAULT_MODELS := $(BUILD)/bad/release50/peq_top_slow.lib $(BUILD)/bad/release50/peq_top_fast.lib

check-pin-loads-fault:
	@mkdir -p $(LOGS) $(BUILD)/bad/release50
	@for corner in slow fast; do \
	  git show $(PORTS_RELEASE50):views/peq_top_$$corner.lib > $(BUILD)/bad/release50/peq_top_$$corner.lib \
	    || { echo "check-pin-loads-fault: FAIL, cannot read release 5.0's $$corner model"; exit 1; }; \
	done
	@status=0; python3 scripts/check_pin_loads.py $(PORT_FAULT_MODELS) $(PORT_TABLE) \
	  > $(LOGS)/check_pin_loads_released.log 2>&1 || status=$$?; \
	grep -h '^check_pin_loads: FAIL' $(LOGS)/check_pin_loads_released.log; \
	if [ $$status -eq 0 ] || ! grep -q 'over its limit' $(LOGS)/check_pin_loads_released.log; then \
	  echo "check-pin-loads-fault: FAIL, the check found no pin over its limit in release 5.0's models"; exit 1; fi; \
	echo "check-pin-loads-fault: pass, the check failed on release 5.0's models"

# Find the cell at every signal port of the final layout
# The unread inputs come from the sign-off allowance and the cells from the specification's
# table, both read by the script itself.
report-port-cells: | $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@status=0; env REPORT_STAGE=6_final.odb $(RUN_LAYOUT) scripts/report_port_cells.tcl \
	  > $(LOGS)/report_port_cells.log 2>&1 || status=$$?; \
	grep -h '^report_port_cells:' $(LOGS)/report_port_cells.log; \
	if [ $$status -ne 0 ] || ! grep -q '^report_port_cells: PASS' $(LOGS)/report_port_cells.log; then \
	  echo "report-port-cells: FAIL, see $(LOGS)/report_port_cells.log"; exit 1; fi

# Run the port report on a copy of the final layout with one input's cell moved into the core
# and a second load on another input
PORT_MOVED_INPUT := tx_in_data[0]
PORT_LOADED_INPUT := pwdata[0]

report-port-cells-fault: | $(BUILD)/6_final.odb
	$(call run,port_cell_moved,env PORT_MOVED_INPUT='$(PORT_MOVED_INPUT)' PORT_LOADED_INPUT='$(PORT_LOADED_INPUT)' \
	  $(RUN_LAYOUT) tests/faults/port_cell_moved.tcl)
	@grep -h '^port_cell_moved:' $(LOGS)/port_cell_moved.log
	@status=0; env REPORT_STAGE=bad/port_cell_moved.odb $(RUN_LAYOUT) scripts/report_port_cells.tcl \
	  > $(LOGS)/report_port_cells_bad.log 2>&1 || status=$$?; \
	grep -h '^report_port_cells: FAIL' $(LOGS)/report_port_cells_bad.log; \
	if [ $$status -eq 0 ]; then echo "report-port-cells-fault: FAIL, the report passed the bad layout"; exit 1; fi; \
	for text in 'input $(PORT_MOVED_INPUT) drives its cell' 'input $(PORT_LOADED_INPUT) drives 2 cells'; do \
	  grep -qF "report_port_cells: FAIL $$text" $(LOGS)/report_port_cells_bad.log \
	    || { echo "report-port-cells-fault: FAIL, no failure that says '$$text'"; exit 1; }; \
	done; \
	echo "report-port-cells-fault: pass, the report failed on the moved cell of $(PORT_MOVED_INPUT) and the second load of $(PORT_LOADED_INPUT)"

# Worst setup at slow and hold at fast of each port group on the final layout
.PHONY: report-port-timing

# PORT_TIMING_STAGE names an earlier stage, whose wires are then the placement estimates.
PORT_TIMING_STAGE ?= 6_final

report-port-timing: | $(BUILD)/$(PORT_TIMING_STAGE).odb
	@mkdir -p $(LOGS)
	@for corner in slow fast; do \
	  log=$(LOGS)/report_port_timing_$(PORT_TIMING_STAGE)_$$corner.log; \
	  env REPORT_STAGE=$(PORT_TIMING_STAGE).odb REPORT_CORNER=$$corner \
	    REPORT_WIRES=$(if $(filter 6_final,$(PORT_TIMING_STAGE)),extracted,placement) \
	    $(RUN_LAYOUT) scripts/report_port_timing.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h '^report_port_timing:' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^report_port_timing: done' $$log; then \
	    echo "report-port-timing: FAIL at $$corner, see $$log"; exit 1; fi; \
	done
