# Project checks on netlists

PDK_ROOT ?= /opt/pdk
CHECKS_BUILD ?= build/netlist-checks
CHECKS_THREADS := 3

# Read a field of a description, with a list given as words
json_field ?= $(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda item, key: item[key], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

# Design description, where the Makefile has not read it
DESIGN ?= peq
DESIGN_JSON ?= $(if $(filter peq,$(DESIGN)),design.json,design_$(DESIGN).json)
TOP ?= $(call json_field,$(DESIGN_JSON),top)
RTL ?= $(call json_field,$(DESIGN_JSON),files)
RTL_INC ?= $(call json_field,$(DESIGN_JSON),inc)
SRAM_MASTERS ?= $(call json_field,$(DESIGN_JSON),macros)

# Views of the cells and of the memories that the design lists
CHECKS_OUT := $(CHECKS_BUILD)/$(DESIGN)
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_LIBERTY := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_SRAM_LIBERTY := $(foreach master,$(SRAM_MASTERS),$(CHECKS_KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
CHECK_SRAM_MODELS := $(foreach master,$(SRAM_MASTERS),$(CHECKS_KIT)/sg13g2_sram/verilog/$(master).v) \
                     $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_STDCELL_MODELS := $(CHECKS_BUILD)/cells/sg13g2_stdcell.v
CHECK_CELL_MODELS := $(CHECK_STDCELL_MODELS) tb/cells/sg13g2_slgcp_1.v
CHECK_RTL := $(RTL)
CHECK_INCDIRS := $(RTL_INC)

# Netlist of the scan shift check and layout of the equivalence check
# Point SCAN_NETLIST at the flow's final netlist once the flow writes one.
SCAN_NETLIST ?= $(CHECKS_OUT)/netlists/3_3_detail.v
SCAN_TABLE := $(CHECKS_OUT)/scan/$(basename $(notdir $(SCAN_NETLIST))).args
EQUIVALENCE_LAYOUT ?= $(BUILD)/3_2_global.odb

# Benches of each design share one body and have a top of their own
# peq_eco, the metal-only change of peq, runs peq's benches.
BENCH_DESIGN := $(if $(filter peq_eco,$(DESIGN)),peq,$(DESIGN))
SCAN_TOP := $(BENCH_DESIGN)_scan_tb
SCAN_BENCH := tests/scan/peq_scan_bench.sv tests/scan/$(SCAN_TOP).sv
XCHECK_TOP := $(BENCH_DESIGN)_xcheck_tb
XCHECK_BENCH := tests/xcheck/peq_xcheck_bench.sv tests/xcheck/$(XCHECK_TOP).sv

# The four-state run reads the design's files from XCHECK_RTL, which may hold a changed copy
XCHECK_RTL ?= rtl
XCHECK_FILES := $(patsubst rtl/%,$(XCHECK_RTL)/%,$(CHECK_RTL))
XCHECK_INCDIRS := $(patsubst rtl,$(XCHECK_RTL),$(CHECK_INCDIRS))

.PHONY: netlist-checks scan-shift xcheck equivalence

netlist-checks: scan-shift xcheck equivalence

# A run passes when the simulator exits 0 and the last line of its own is the pass line
define check_verdict
if [ $$status -ne 0 ] || grep -q '^$(2) FAIL' $(1) || [ "$$(grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1)" != "$(2) PASS" ]; then \
  echo "$(3): FAIL (exit $$status, see $(1))"; exit 1; \
fi; \
echo "$(3): pass"
endef

# Shift through every chain of a netlist
# The words are the label, the bench top, its files, the netlist, its chain table, the
# folder of the log and the cell and memory models. Both clocks run at the shift period
# with scan_en and test_mode high, and the cells are the Liberty models without delays.
define scan_run
@mkdir -p $(6)
@echo "$(1): shifting through every chain of $(4) with $(2)"
@test -s $(5) || { echo "$(1): FAIL, no chain table $(5)"; exit 1; }
@status=0; \
timeout 900 poppy sim --timescale 1ns/1ps +define+FUNCTIONAL -nospecify --top $(2) --threads $(CHECKS_THREADS) \
  $(7) $(4) $(3) $$(cat $(5)) > $(6)/shift.log 2>&1 || status=$$?; \
grep -h '^scan: chain\|^SCAN' $(6)/shift.log; \
$(call check_verdict,$(6)/shift.log,SCAN,$(1))
endef

# Four-state reset run of the RTL
# The words are the label, the bench top, its files, the design's files with the models of
# its cells and memories, their include folders and the folder of the log.
define xcheck_run
@mkdir -p $(6)
@test -n "$(strip $(4))" || { echo "$(1): FAIL, no RTL files"; exit 1; }
@echo "$(1): four-state reset run of $(words $(4)) files with $(2)"
@status=0; \
timeout 300 poppy sim --timescale 1ns/1ps +define+FUNCTIONAL $(addprefix +incdir+,$(5)) --top $(2) --seed 1 \
  --threads $(CHECKS_THREADS) $(4) $(3) > $(6)/run.log 2>&1 || status=$$?; \
grep -h '^xcheck\|^XCHECK' $(6)/run.log; \
$(call check_verdict,$(6)/run.log,XCHECK,$(1))
endef

# Let prerequisites name variables that the Makefile sets after including this file
.SECONDEXPANSION:

# Cell models from Liberty
# The clock gate has no function in Liberty, so its model is written by hand in tb/cells.
$(CHECK_STDCELL_MODELS): $(CHECK_CELL_LIBERTY)
	@mkdir -p $(@D)
	@echo "cells: writing models of $(notdir $<)"
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/models.log 2>&1 \
	  || { cat $(@D)/models.log; rm -f $@; exit 1; }

# Netlist of a layout stage
$(CHECKS_OUT)/netlists/%.v: $$(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@env NETLIST_LAYOUT=$< NETLIST_FILE=$@ $(RUN_LAYOUT) -threads $(CHECKS_THREADS) scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; echo "netlist: could not write $@"; exit 1; }
	@echo "netlist: wrote $@"

# Chain lengths and inversions of the scan netlist
$(SCAN_TABLE): $$(SCAN_NETLIST) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@echo "scan-shift: tracing the chains of $(SCAN_NETLIST)"
	@env SCAN_NETLIST=$(SCAN_NETLIST) SCAN_TABLE=$@ \
	  $(RUN_LAYOUT) -threads $(CHECKS_THREADS) scripts/scan_chains.tcl > $(@D)/chains.log 2>&1 \
	  || { grep -h 'scan_chains\|Error' $(@D)/chains.log | tail -n 20; rm -f $@; echo "scan-shift: FAIL, the chains could not be traced"; exit 1; }
	@grep -h '^scan_chains:' $(@D)/chains.log

# Scan shift through every chain
scan-shift: $(SCAN_TABLE) $(CHECK_STDCELL_MODELS) $(SCAN_BENCH)
	$(call scan_run,scan-shift,$(SCAN_TOP),$(SCAN_BENCH),$(SCAN_NETLIST),$(SCAN_TABLE),$(CHECKS_OUT)/scan,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS))

# Four-state reset run of the RTL
xcheck: $(XCHECK_FILES) $(XCHECK_BENCH)
	$(call xcheck_run,xcheck,$(XCHECK_TOP),$(XCHECK_BENCH),$(XCHECK_FILES) $(CHECK_SRAM_MODELS) tb/cells/sg13g2_slgcp_1.v,$(XCHECK_INCDIRS),$(CHECKS_OUT)/xcheck)

# Equivalence of the placed netlist and the RTL
# The checker refuses a path through a link and inputs in its own folder, so it runs in
# the real folder with its inputs one level below. The job names the design's top and
# its memories' Liberty files.
EQUIVALENCE_OUT := $(CHECKS_OUT)/eqcheck
comma := ,
EQUIVALENCE_LIBERTY := 'inputs/cells.lib'$(foreach master,$(SRAM_MASTERS),$(comma) 'inputs/$(master).lib')

equivalence: $$(EQUIVALENCE_LAYOUT) $(CHECK_RTL) scripts/write_netlist.tcl tools/eqcheck.yaml
	@rm -rf $(EQUIVALENCE_OUT)
	@mkdir -p $(EQUIVALENCE_OUT)/inputs
	@echo "eqcheck: writing the netlist of $(EQUIVALENCE_LAYOUT) without scan outputs"
	@env NETLIST_LAYOUT=$(EQUIVALENCE_LAYOUT) NETLIST_FILE=$(EQUIVALENCE_OUT)/inputs/netlist.v NETLIST_DROP='scan_out*' \
	  $(RUN_LAYOUT) -threads $(CHECKS_THREADS) scripts/write_netlist.tcl > $(EQUIVALENCE_OUT)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIVALENCE_OUT)/netlist.log; echo "eqcheck: FAIL, no netlist"; exit 1; }
	@test -n "$(strip $(CHECK_RTL))" -a -n "$(strip $(TOP))" || { echo "eqcheck: FAIL, no RTL files or top"; exit 1; }
	@echo "eqcheck: writing the reference of $(TOP) from $(words $(CHECK_RTL)) RTL files"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(CHECK_CELL_LIBERTY) $(CHECK_SRAM_LIBERTY)) $(addprefix -I ,$(CHECK_INCDIRS)) \
	  --remove-port scan_out --findings $(EQUIVALENCE_OUT)/reference.findings --threads $(CHECKS_THREADS) \
	  -o $(EQUIVALENCE_OUT)/inputs/reference.v $(CHECK_RTL) > $(EQUIVALENCE_OUT)/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIVALENCE_OUT)/reference.log; echo "eqcheck: FAIL, no reference"; exit 1; }
	@cp $(CHECK_CELL_LIBERTY) $(EQUIVALENCE_OUT)/inputs/cells.lib
	@for master in $(SRAM_MASTERS); do \
	  cp $(CHECKS_KIT)/sg13g2_sram/lib/$${master}_slow_1p08V_125C.lib $(EQUIVALENCE_OUT)/inputs/$$master.lib || exit 1; \
	done
	@sed -e "s/^verilog_design\([12]\)_top: .*/verilog_design\1_top: '$(TOP)'/" \
	  -e "s|^liberty_files: .*|liberty_files: [$(EQUIVALENCE_LIBERTY)]|" tools/eqcheck.yaml > $(EQUIVALENCE_OUT)/job.yaml
	@if [ -d $(BUILD)/1_synth/stages ]; then \
	  cp -r $(BUILD)/1_synth/stages $(EQUIVALENCE_OUT)/inputs/stages; \
	else \
	  echo "eqcheck: no synthesis stages in $(BUILD)/1_synth, so the search has no hints"; \
	  sed -i '/^hints:/d' $(EQUIVALENCE_OUT)/job.yaml; \
	fi
	@grep -qx "verilog_design2_top: '$(TOP)'" $(EQUIVALENCE_OUT)/job.yaml || { echo "eqcheck: FAIL, the job does not name $(TOP)"; exit 1; }
	@echo "eqcheck: proving the netlist equal to the RTL"
	@status=0; \
	( cd $$(realpath $(EQUIVALENCE_OUT)) && timeout 2100 eqcheck --config job.yaml > run.log 2>&1 ) || status=$$?; \
	grep -h 'Verdict\|Found difference\|suspect' $(EQUIVALENCE_OUT)/run.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status, see $(EQUIVALENCE_OUT)/run.log)"; exit 1; fi; \
	echo "eqcheck: pass"
