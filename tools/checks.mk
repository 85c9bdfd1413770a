# Project checks on netlists

PDK_ROOT ?= /opt/pdk
CHECKS_BUILD := build/netlist-checks
CHECKS_THREADS := 3
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_LIBERTY := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_SRAM_LIBERTY := $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
CHECK_SRAM_MODELS := $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                     $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_CELL_MODELS := $(CHECKS_BUILD)/cells/sg13g2_stdcell.v tb/cells/sg13g2_slgcp_1.v

# Netlist of the scan shift check and layout of the equivalence check
# Point SCAN_NETLIST at the flow's final netlist once the flow writes one.
SCAN_NETLIST ?= $(CHECKS_BUILD)/netlists/3_3_detail.v
EQUIVALENCE_LAYOUT ?= $(BUILD)/3_2_global.odb
XCHECK_RTL ?= rtl

.PHONY: netlist-checks scan-shift xcheck equivalence

netlist-checks: scan-shift xcheck equivalence

# A run passes when the simulator exits 0 and the last line of its own is the pass line
define check_verdict
if [ $$status -ne 0 ] || grep -q '^$(2) FAIL' $(1) || [ "$$(grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1)" != "$(2) PASS" ]; then \
  echo "$(3): FAIL (exit $$status, see $(1))"; exit 1; \
fi; \
echo "$(3): pass"
endef

# Let prerequisites name variables that the Makefile sets after including this file
.SECONDEXPANSION:

# Cell models from Liberty
# The clock gate has no function in Liberty, so its model is written by hand in tb/cells.
$(CHECKS_BUILD)/cells/sg13g2_stdcell.v: $(CHECK_CELL_LIBERTY)
	@mkdir -p $(@D)
	@echo "cells: writing models of $(notdir $<)"
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/models.log 2>&1 \
	  || { cat $(@D)/models.log; rm -f $@; exit 1; }

# Netlist of a layout stage
$(CHECKS_BUILD)/netlists/%.v: $$(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@env NETLIST_LAYOUT=$< NETLIST_FILE=$@ $(RUN_LAYOUT) -threads $(CHECKS_THREADS) scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; echo "netlist: could not write $@"; exit 1; }
	@echo "netlist: wrote $@"

# Scan shift through every chain
# The chain lengths come from the netlist. Both clocks run at the shift period with
# scan_en and test_mode high, and the cells are the Liberty models without delays.
scan-shift: $$(SCAN_NETLIST) $(CHECKS_BUILD)/cells/sg13g2_stdcell.v scripts/scan_chains.tcl tests/scan/peq_scan_tb.sv
	@mkdir -p $(CHECKS_BUILD)/scan
	@rm -f $(CHECKS_BUILD)/scan/chains.args
	@echo "scan-shift: tracing the chains of $(SCAN_NETLIST)"
	@env SCAN_NETLIST=$(SCAN_NETLIST) SCAN_TABLE=$(CHECKS_BUILD)/scan/chains.args \
	  $(RUN_LAYOUT) -threads $(CHECKS_THREADS) scripts/scan_chains.tcl > $(CHECKS_BUILD)/scan/chains.log 2>&1 \
	  || { grep -h 'scan_chains\|Error' $(CHECKS_BUILD)/scan/chains.log | tail -n 20; echo "scan-shift: FAIL, the chains could not be traced"; exit 1; }
	@grep -h '^scan_chains:' $(CHECKS_BUILD)/scan/chains.log
	@echo "scan-shift: shifting through every chain"
	@status=0; \
	timeout 900 poppy sim --timescale 1ns/1ps +define+FUNCTIONAL -nospecify --top peq_scan_tb --threads $(CHECKS_THREADS) \
	  $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(SCAN_NETLIST) tests/scan/peq_scan_tb.sv \
	  $$(cat $(CHECKS_BUILD)/scan/chains.args) > $(CHECKS_BUILD)/scan/shift.log 2>&1 || status=$$?; \
	grep -h '^scan: chain\|^SCAN' $(CHECKS_BUILD)/scan/shift.log; \
	$(call check_verdict,$(CHECKS_BUILD)/scan/shift.log,SCAN,scan-shift)

# Four-state reset run of the RTL
xcheck: $$(wildcard $$(XCHECK_RTL)/*.sv) tests/xcheck/peq_xcheck_tb.sv
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@test -n "$(wildcard $(XCHECK_RTL)/*.sv)" || { echo "xcheck: FAIL, no RTL in $(XCHECK_RTL)"; exit 1; }
	@echo "xcheck: four-state reset run of $(XCHECK_RTL)"
	@status=0; \
	timeout 300 poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --top peq_xcheck_tb --seed 1 --threads $(CHECKS_THREADS) \
	  $(sort $(wildcard $(XCHECK_RTL)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
	  $(CHECK_SRAM_MODELS) tb/cells/sg13g2_slgcp_1.v tests/xcheck/peq_xcheck_tb.sv > $(CHECKS_BUILD)/xcheck/run.log 2>&1 || status=$$?; \
	grep -h '^xcheck\|^XCHECK' $(CHECKS_BUILD)/xcheck/run.log; \
	$(call check_verdict,$(CHECKS_BUILD)/xcheck/run.log,XCHECK,xcheck)

# Equivalence of the placed netlist and the RTL
# The checker refuses a path through a link and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
equivalence: $$(EQUIVALENCE_LAYOUT) $$(RTL) scripts/write_netlist.tcl tools/eqcheck.yaml
	@rm -rf $(CHECKS_BUILD)/eqcheck
	@mkdir -p $(CHECKS_BUILD)/eqcheck/inputs
	@echo "eqcheck: writing the netlist of $(EQUIVALENCE_LAYOUT) without scan outputs"
	@env NETLIST_LAYOUT=$(EQUIVALENCE_LAYOUT) NETLIST_FILE=$(CHECKS_BUILD)/eqcheck/inputs/netlist.v NETLIST_DROP='scan_out*' \
	  $(RUN_LAYOUT) -threads $(CHECKS_THREADS) scripts/write_netlist.tcl > $(CHECKS_BUILD)/eqcheck/netlist.log 2>&1 \
	  || { tail -n 20 $(CHECKS_BUILD)/eqcheck/netlist.log; echo "eqcheck: FAIL, no netlist"; exit 1; }
	@echo "eqcheck: writing the reference of $(words $(RTL)) RTL files"
	@test -n "$(RTL)" || { echo "eqcheck: FAIL, no RTL files"; exit 1; }
	@gatesyn ref --top peq_top --lib $(CHECK_CELL_LIBERTY) --lib $(CHECK_SRAM_LIBERTY) --remove-port scan_out \
	  --findings $(CHECKS_BUILD)/eqcheck/reference.findings --threads $(CHECKS_THREADS) \
	  -o $(CHECKS_BUILD)/eqcheck/inputs/reference.v $(RTL) > $(CHECKS_BUILD)/eqcheck/reference.log 2>&1 \
	  || { tail -n 20 $(CHECKS_BUILD)/eqcheck/reference.log; echo "eqcheck: FAIL, no reference"; exit 1; }
	@cp $(CHECK_CELL_LIBERTY) $(CHECKS_BUILD)/eqcheck/inputs/cells.lib
	@cp $(CHECK_SRAM_LIBERTY) $(CHECKS_BUILD)/eqcheck/inputs/sram.lib
	@if [ -d $(BUILD)/1_synth/stages ]; then \
	  cp -r $(BUILD)/1_synth/stages $(CHECKS_BUILD)/eqcheck/inputs/stages; \
	  cp tools/eqcheck.yaml $(CHECKS_BUILD)/eqcheck/job.yaml; \
	else \
	  echo "eqcheck: no synthesis stages in $(BUILD)/1_synth, so the search has no hints"; \
	  grep -v '^hints:' tools/eqcheck.yaml > $(CHECKS_BUILD)/eqcheck/job.yaml; \
	fi
	@echo "eqcheck: proving the netlist equal to the RTL"
	@status=0; \
	( cd $$(realpath $(CHECKS_BUILD)/eqcheck) && timeout 2100 eqcheck --config job.yaml > run.log 2>&1 ) || status=$$?; \
	grep -h 'Verdict\|Found difference\|suspect' $(CHECKS_BUILD)/eqcheck/run.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status, see $(CHECKS_BUILD)/eqcheck/run.log)"; exit 1; fi; \
	echo "eqcheck: pass"
