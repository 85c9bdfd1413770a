# Release 5.0 benches on the head RTL

ifndef SIM_FILES
include tools/sim.mk
endif
ifndef CHECKS_OUT
include tools/checks.mk
endif

# Copies and the commit of release 5.0 that they must equal
RELEASE50_COMMIT := e479c8c
RELEASE50 := tests/release50
RELEASE50_COPIES := model/peq_model_pkg.sv tb/peq_apb_master.sv tb/peq_tb.sv tb/peq_model_test.sv \
                    tb/cells/sg13g2_slgcp_1.v tests/scan/peq_scan_tb.sv tests/settle/peq_settle_tb.sv \
                    tests/xcheck/peq_xcheck_tb.sv
RELEASE50_BUILD ?= $(SIM_BUILD)/release50
RELEASE50_THREADS ?= 3
RELEASE50_TIMEOUT ?= 120

# The 12-bit design, whatever DESIGN names
RELEASE50_JSON := design.json
RELEASE50_RTL := $(call json_field,$(RELEASE50_JSON),files)
RELEASE50_INCDIRS := $(call json_field,$(RELEASE50_JSON),inc)
RELEASE50_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RELEASE50_SRAM_MODELS := $(foreach master,$(call json_field,$(RELEASE50_JSON),macros),$(RELEASE50_SRAM_VERILOG)/$(master).v) \
                         $(RELEASE50_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RELEASE50_MODELS := $(RELEASE50_SRAM_MODELS) $(RELEASE50)/tb/cells/sg13g2_slgcp_1.v

# Build as release 5.0 did
RELEASE50_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                       --x-initial unique --x-assign unique +define+FUNCTIONAL -j $(RELEASE50_THREADS)

.PHONY: bench-release50 release50-copies release50-model release50-main release50-settle release50-xcheck \
	scan-shift-release50

# Compare the copies first, then run every bench and count the failures
bench-release50:
	@$(MAKE) --no-print-directory release50-copies
	@failed=0; \
	for step in model main settle xcheck; do \
	  $(MAKE) --no-print-directory release50-$$step || { failed=$$((failed + 1)); echo "bench-release50: release50-$$step failed"; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-release50: FAIL, $$failed of 4 steps failed"; exit 1; fi; \
	echo "bench-release50: pass, the release 5.0 benches pass on the head RTL of peq"

release50-copies:
	@mkdir -p $(RELEASE50_BUILD)/committed
	@git rev-parse -q --verify '$(RELEASE50_COMMIT)^{commit}' > /dev/null \
	  || { echo "release50-copies: FAIL, commit $(RELEASE50_COMMIT) is not in this checkout"; exit 1; }
	@echo "release50-copies: comparing $(words $(RELEASE50_COPIES)) copies with $(RELEASE50_COMMIT)"
	@status=0; \
	for path in $(RELEASE50_COPIES); do \
	  committed=$(RELEASE50_BUILD)/committed/$$(echo $$path | tr / _); \
	  if ! git show $(RELEASE50_COMMIT):$$path > $$committed 2> /dev/null; then \
	    echo "release50-copies: $$path: FAIL, not in $(RELEASE50_COMMIT)"; status=1; \
	  elif [ ! -f $(RELEASE50)/$$path ]; then \
	    echo "release50-copies: $$path: FAIL, no copy in $(RELEASE50)"; status=1; \
	  elif ! cmp -s $$committed $(RELEASE50)/$$path; then \
	    echo "release50-copies: $$path: FAIL, the copy differs from $(RELEASE50_COMMIT)"; status=1; \
	  else \
	    echo "release50-copies: $$path: equal"; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "release50-copies: FAIL"; exit 1; fi; \
	echo "release50-copies: pass"

# Runs of the main bench as release 5.0 named them, with its clock period
$(RELEASE50_BUILD)/runs.txt:
	@mkdir -p $(@D)
	@git show $(RELEASE50_COMMIT):design.json > $(@D)/design.json \
	  || { echo "release50-main: FAIL, no design.json in $(RELEASE50_COMMIT)"; exit 1; }
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"); [print(arguments, f"+period_ns={period}") for arguments in design["bench"]["plusargs"]]' \
	  $(@D)/design.json > $@.new || { rm -f $@.new; echo "release50-main: FAIL, design.json of $(RELEASE50_COMMIT) unread"; exit 1; }
	@mv $@.new $@

# Release 5.0 model test
RELEASE50_MODEL_TEST := $(RELEASE50_BUILD)/model/Vpeq_model_test

$(RELEASE50_MODEL_TEST): $(RELEASE50)/model/peq_model_pkg.sv $(RELEASE50)/tb/peq_model_test.sv
	@mkdir -p $(@D)
	@echo "release50-model: building peq_model_test"
	@$(RELEASE50_VERILATOR) --top-module peq_model_test --Mdir $(@D) $^ > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; echo "release50-model: FAIL, no build"; exit 1; }

release50-model: $(RELEASE50_MODEL_TEST)
	@log=$(RELEASE50_BUILD)/model/run.log; \
	timeout $(RELEASE50_TIMEOUT) $(RELEASE50_MODEL_TEST) > $$log 2>&1 || true; \
	if grep -q 'MODEL FAIL' $$log || [ "$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1)" != "MODEL PASS" ]; then \
	  echo "release50-model: FAIL (see $$log)"; exit 1; \
	fi; \
	echo "release50-model: pass"

# Release 5.0 main bench
RELEASE50_MAIN := $(RELEASE50_BUILD)/main/Vpeq_tb
RELEASE50_MAIN_FILES := $(RELEASE50_RTL) $(RELEASE50_MODELS) \
                        $(addprefix $(RELEASE50)/,model/peq_model_pkg.sv tb/peq_apb_master.sv tb/peq_tb.sv)

$(RELEASE50_MAIN): $(RELEASE50_MAIN_FILES) $(RELEASE50_JSON)
	@test -n "$(strip $(RELEASE50_RTL))" || { echo "release50-main: FAIL, no RTL files in $(RELEASE50_JSON)"; exit 1; }
	@mkdir -p $(@D)
	@echo "release50-main: building peq_tb on $(words $(RELEASE50_RTL)) RTL files of $(RELEASE50_JSON)"
	@$(RELEASE50_VERILATOR) $(addprefix +incdir+,$(RELEASE50_INCDIRS)) --top-module peq_tb --Mdir $(@D) \
	  $(RELEASE50_MAIN_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; echo "release50-main: FAIL, no build"; exit 1; }

# Each run reads /dev/null, so that it cannot take lines from the list of runs
release50-main: $(RELEASE50_MAIN) $(RELEASE50_BUILD)/runs.txt
	@runs=$$(grep -c . $(RELEASE50_BUILD)/runs.txt); \
	if [ $$runs -eq 0 ]; then echo "release50-main: FAIL, no runs in design.json of $(RELEASE50_COMMIT)"; exit 1; fi; \
	echo "release50-main: $$runs runs"; \
	status=0; \
	while read -r arguments; do \
	  test=$$(echo "$$arguments" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  seed=$$(echo "$$arguments" | sed -n 's/.*+seed=\([^ ]*\).*/\1/p'); \
	  log=$(RELEASE50_BUILD)/main/$$test-$$seed.log; \
	  echo "release50-main: $$arguments"; \
	  start=$$(date +%s.%N); \
	  timeout $(RELEASE50_TIMEOUT) $(RELEASE50_MAIN) $$arguments < /dev/null > $$log 2>&1 || true; \
	  echo "release50-main: $$test seed $$seed took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	  grep '^FIGURE' $$log || true; \
	  ( $(call sim_verdict,$$log,release50-main $$test seed $$seed) ) || status=1; \
	done < $(RELEASE50_BUILD)/runs.txt; \
	exit $$status

# Release 5.0 settling-time bench
RELEASE50_SETTLE := $(RELEASE50_BUILD)/settle/Vpeq_settle_tb
RELEASE50_SETTLE_FILES := $(RELEASE50_RTL) $(RELEASE50_MODELS) \
                          $(addprefix $(RELEASE50)/,tb/peq_apb_master.sv tests/settle/peq_settle_tb.sv)

$(RELEASE50_SETTLE): $(RELEASE50_SETTLE_FILES) $(RELEASE50_JSON)
	@test -n "$(strip $(RELEASE50_RTL))" || { echo "release50-settle: FAIL, no RTL files in $(RELEASE50_JSON)"; exit 1; }
	@mkdir -p $(@D)
	@echo "release50-settle: building peq_settle_tb on $(words $(RELEASE50_RTL)) RTL files of $(RELEASE50_JSON)"
	@$(RELEASE50_VERILATOR) $(addprefix +incdir+,$(RELEASE50_INCDIRS)) --top-module peq_settle_tb --Mdir $(@D) \
	  $(RELEASE50_SETTLE_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; echo "release50-settle: FAIL, no build"; exit 1; }

release50-settle: $(RELEASE50_SETTLE)
	@log=$(RELEASE50_BUILD)/settle/run.log; \
	echo "release50-settle: running peq_settle_tb"; \
	start=$$(date +%s.%N); \
	timeout $(RELEASE50_TIMEOUT) $(RELEASE50_SETTLE) > $$log 2>&1 || true; \
	echo "release50-settle: took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	grep -h '^FIGURE\|placed from' $$log || true; \
	$(call sim_verdict,$$log,release50-settle)

# Release 5.0 four-state bench
# It must run in a four-state simulator, because it fails on a design that starts known.
release50-xcheck: $(RELEASE50_RTL) $(RELEASE50_MODELS) $(RELEASE50)/tests/xcheck/peq_xcheck_tb.sv
	$(call xcheck_run,release50-xcheck,peq_xcheck_tb,$(RELEASE50)/tests/xcheck/peq_xcheck_tb.sv,$(RELEASE50_RTL) $(RELEASE50_MODELS),$(RELEASE50_INCDIRS),$(RELEASE50_BUILD)/xcheck)

# Release 5.0 scan bench on the netlist of scan-shift
# It runs with every netlist check of peq, and so in make signoff.
scan-shift-release50: $(SCAN_TABLE) $(CHECK_STDCELL_MODELS) $(RELEASE50)/tests/scan/peq_scan_tb.sv
	@test "$(DESIGN)" = peq || { echo "scan-shift-release50: FAIL, the release 5.0 bench runs on peq, not $(DESIGN)"; exit 1; }
	$(call scan_run,scan-shift-release50,peq_scan_tb,$(RELEASE50)/tests/scan/peq_scan_tb.sv,$(SCAN_NETLIST),$(SCAN_TABLE),$(CHECKS_OUT)/release50-scan,$(CHECK_STDCELL_MODELS) $(RELEASE50)/tb/cells/sg13g2_slgcp_1.v $(RELEASE50_SRAM_MODELS))

ifeq ($(DESIGN),peq)
netlist-checks: scan-shift-release50
endif

# Prove the 12-bit netlist equal to the RTL of release 5.0
# The RTL of release 5.0 is taken from its commit, so that the proof compares the head's
# netlist of peq with what 5.0 signed off and not with the head's own RTL. The netlist is
# that of the placed layout of peq, as for make equivalence.
RELEASE50_RTL_DIR := $(RELEASE50_BUILD)/rtl
RELEASE50_RTL_FILES = $(shell git show $(RELEASE50_COMMIT):design.json 2>/dev/null | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')

.PHONY: equivalence-release50

equivalence-release50:
	@test "$(DESIGN)" = peq || { echo "equivalence-release50: FAIL, DESIGN is $(DESIGN), not peq"; exit 1; }
	@git rev-parse -q --verify '$(RELEASE50_COMMIT)^{commit}' > /dev/null \
	  || { echo "equivalence-release50: FAIL, commit $(RELEASE50_COMMIT) is not in this checkout"; exit 1; }
	@test -n "$(strip $(RELEASE50_RTL_FILES))" || { echo "equivalence-release50: FAIL, no file list in $(RELEASE50_COMMIT):design.json"; exit 1; }
	@rm -rf $(RELEASE50_RTL_DIR)
	@mkdir -p $(RELEASE50_RTL_DIR)
	@echo "equivalence-release50: taking $(words $(RELEASE50_RTL_FILES)) RTL files from $(RELEASE50_COMMIT)"
	@git archive $(RELEASE50_COMMIT) $(RELEASE50_RTL_FILES) | tar -x -C $(RELEASE50_RTL_DIR)
	@$(MAKE) --no-print-directory equivalence CHECK_RTL="$(addprefix $(RELEASE50_RTL_DIR)/,$(RELEASE50_RTL_FILES))" \
	  CHECK_INCDIRS= EQUIVALENCE_OUT=$(CHECKS_OUT)/equivalence-release50
	@echo "equivalence-release50: pass, the netlist of peq equals the RTL of release 5.0"
