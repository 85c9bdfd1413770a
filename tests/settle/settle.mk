# Settling-time bench in Verilator

PDK_ROOT ?= /opt/pdk
SETTLE_BUILD ?= build/settle
SETTLE_THREADS ?= 3
SETTLE_RTL_DIR ?= rtl
SETTLE_TIMEOUT ?= 120

# Read a field of a description, with a list given as words
json_field ?= $(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda item, key: item[key], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

# Design description, where the Makefile has not read it
DESIGN ?= peq
DESIGN_JSON ?= $(if $(filter peq,$(DESIGN)),design.json,design_$(DESIGN).json)
RTL ?= $(call json_field,$(DESIGN_JSON),files)
RTL_INC ?= $(call json_field,$(DESIGN_JSON),inc)
SRAM_MASTERS ?= $(call json_field,$(DESIGN_JSON),macros)

# The design's files, read from SETTLE_RTL_DIR, which may hold a changed copy
SETTLE_OUT := $(SETTLE_BUILD)/$(DESIGN)
SETTLE_RTL := $(patsubst rtl/%,$(SETTLE_RTL_DIR)/%,$(RTL))
SETTLE_INCDIRS := $(addprefix +incdir+,$(patsubst rtl,$(SETTLE_RTL_DIR),$(RTL_INC)))
SETTLE_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SETTLE_SRAM_MODELS := $(foreach master,$(SRAM_MASTERS),$(SETTLE_SRAM_VERILOG)/$(master).v) \
                      $(SETTLE_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SETTLE_TOP := $(DESIGN)_settle_tb
SETTLE_FILES := $(SETTLE_RTL) $(SETTLE_SRAM_MODELS) tb/cells/sg13g2_slgcp_1.v tb/peq_apb_master.sv \
                tests/settle/peq_settle_bench.sv tests/settle/$(SETTLE_TOP).sv
SETTLE_BINARY := $(SETTLE_OUT)/verilator/V$(SETTLE_TOP)
SETTLE_LOG := $(SETTLE_OUT)/run.log

.PHONY: bench-settle

$(SETTLE_BINARY): $(SETTLE_FILES) tests/settle/settle.mk
	@test -n "$(strip $(SETTLE_RTL))" || { echo "bench-settle: FAIL, no RTL files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(SETTLE_OUT)/verilator
	@echo "bench-settle: building $(SETTLE_BINARY)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique +define+FUNCTIONAL $(SETTLE_INCDIRS) --top-module $(SETTLE_TOP) -j $(SETTLE_THREADS) \
	  --Mdir $(SETTLE_OUT)/verilator $(SETTLE_FILES) > $(SETTLE_OUT)/build.log 2>&1 \
	  || { tail -n 30 $(SETTLE_OUT)/build.log; echo "bench-settle: FAIL, no build"; exit 1; }

# The simulator's own closing lines start with "- " and are left out of the verdict
bench-settle: $(SETTLE_BINARY)
	@rm -f $(SETTLE_LOG)
	@echo "bench-settle: running $(SETTLE_TOP)"
	@start=$$(date +%s.%N); \
	timeout $(SETTLE_TIMEOUT) $(SETTLE_BINARY) 2>&1 | tee $(SETTLE_LOG) | grep -v '^- '; \
	echo "bench-settle took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	if grep -q 'BENCH FAIL' $(SETTLE_LOG) || [ "$$(grep -v '^- ' $(SETTLE_LOG) | grep -v '^\s*$$' | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "bench-settle: FAIL (see $(SETTLE_LOG))"; exit 1; \
	fi; \
	echo "bench-settle: pass"

# Run the bench on an RTL copy with every capture one cycle late
# The timeline registers move with the captures, so only the readback of the stimulus words can
# see this fault. The target passes when the bench fails on the start word.
SETTLE_FAULT := tests/faults/capture_start_late.patch
SETTLE_FAULT_BUILD := $(SETTLE_OUT)-fault

.PHONY: bench-settle-fault

bench-settle-fault:
	@rm -rf $(SETTLE_FAULT_BUILD) && mkdir -p $(SETTLE_FAULT_BUILD)
	@cp -r rtl $(SETTLE_FAULT_BUILD)/rtl
	@patch -s -d $(SETTLE_FAULT_BUILD) -p1 < $(SETTLE_FAULT) || { echo "bench-settle-fault: FAIL, the patch does not apply"; exit 1; }
	@echo "bench-settle-fault: running the bench of $(DESIGN) on $(SETTLE_FAULT)"
	@status=0; $(MAKE) --no-print-directory bench-settle SETTLE_RTL_DIR=$(SETTLE_FAULT_BUILD)/rtl \
	  SETTLE_BUILD=$(SETTLE_FAULT_BUILD)/build > $(SETTLE_FAULT_BUILD)/run.log 2>&1 || status=$$?; \
	grep -h 'begins on stimulus word' $(SETTLE_FAULT_BUILD)/run.log | head -n 2; \
	if [ $$status -eq 0 ]; then echo "bench-settle-fault: FAIL, the bench passed on the fault"; exit 1; fi; \
	if ! grep -q 'BENCH FAIL .*begins on stimulus word' $(SETTLE_FAULT_BUILD)/run.log; then \
	  tail -n 5 $(SETTLE_FAULT_BUILD)/run.log; echo "bench-settle-fault: FAIL, the bench stopped without a start-word miss"; exit 1; \
	fi; \
	echo "bench-settle-fault: pass, the start-word check caught the fault"
