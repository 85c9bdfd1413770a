# Hanoi-PEQ build

include tools/flow.mk

BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/peq_func.sdc constraints/peq_shift.sdc
SETTINGS := flow/peq/setup.tcl flow/lib/open.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
PICTURE := openroad -exit
export PEQ_BUILD := $(BUILD)

.PHONY: all synth floorplan place timing checks check-constraints check-floorplan check-fanout picture ci-flow clean FORCE

all: place timing checks picture

synth: $(BUILD)/1_synth/peq_top.v
floorplan: $(BUILD)/2_2_power.odb
place: $(BUILD)/3_3_detail.odb
timing: $(BUILD)/reports/3_3_detail_func.summary $(BUILD)/reports/3_3_detail_shift.summary
picture: $(BUILD)/peq_top.png

# Stamp a stage's inputs
# A stage runs again when the content of its inputs changes, not their dates. Its stamp holds the
# hashes of its inputs, among them the stamp of the stage before, and the tool versions, and it is
# rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(TOOL_VERSIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one stage, keep its log and print its time
define run
	@mkdir -p $(LOGS)
	@echo "$(1): running"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	  tail -n 20 $(LOGS)/$(1).log; echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl flow/peq/setup.tcl)

$(BUILD)/1_synth/peq_top.v: $(STAMPS)/synth
	$(call run,1_synth,$(RUN_SYNTHESIS) $(BUILD)/1_synth $(RTL))
	@grep -h 'FLOW-040' $(LOGS)/1_synth.log

# Floorplan, scan swap and power grid
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stamp,$< flow/peq/floorplan.tcl flow/peq/pin_order.cfg flow/lib/scan.tcl $(SETTINGS) $(SDC))

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan | $(BUILD)/1_synth/peq_top.v
	$(call run,2_1_floorplan,$(RUN_LAYOUT) flow/peq/floorplan.tcl)
	@grep -h '^Floorplan:' $(LOGS)/2_1_floorplan.log

$(STAMPS)/power: $(STAMPS)/floorplan FORCE
	$(call stamp,$< flow/peq/power.tcl $(SETTINGS) $(SDC))

$(BUILD)/2_2_power.odb: $(STAMPS)/power | $(BUILD)/2_1_floorplan.odb
	$(call run,2_2_power,$(RUN_LAYOUT) flow/peq/power.tcl)

# Scan chains after a first placement
$(STAMPS)/scan: $(STAMPS)/power FORCE
	$(call stamp,$< flow/peq/scan.tcl flow/lib/scan.tcl $(SETTINGS) $(SDC))

$(BUILD)/3_1_scan.odb: $(STAMPS)/scan | $(BUILD)/2_2_power.odb
	$(call run,3_1_scan,$(RUN_LAYOUT) flow/peq/scan.tcl)
	@grep -h '^Scan:' $(LOGS)/3_1_scan.log

# Global and detailed placement
$(STAMPS)/place: $(STAMPS)/scan FORCE
	$(call stamp,$< flow/peq/place.tcl $(SETTINGS) $(SDC))

$(BUILD)/3_2_global.odb $(BUILD)/3_3_detail.odb &: $(STAMPS)/place | $(BUILD)/3_1_scan.odb
	$(call run,3_place,$(RUN_LAYOUT) flow/peq/place.tcl)

# Timing at placement in each mode
$(STAMPS)/timing: $(STAMPS)/place FORCE
	$(call stamp,$< flow/lib/report.tcl $(SETTINGS) $(SDC))

$(BUILD)/reports/3_3_detail_%.summary: $(STAMPS)/timing | $(BUILD)/3_3_detail.odb
	$(call run,3_3_detail_$*_timing,env REPORT_STAGE=3_3_detail.odb REPORT_MODE=$* $(RUN_LAYOUT) flow/lib/report.tcl)
	@grep -h '^Design\|^Timing' $(LOGS)/3_3_detail_$*_timing.log

# Project checks on the placed design
CHECK_STAGE ?= 3_3_detail.odb

checks: check-constraints check-floorplan check-fanout

check-constraints: $(BUILD)/$(CHECK_STAGE)
	$(call run,check_constraints_func,env CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=func $(RUN_LAYOUT) scripts/check_constraints.tcl)
	@grep -h '^check_constraints' $(LOGS)/check_constraints_func.log
	$(call run,check_constraints_shift,env CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=shift $(RUN_LAYOUT) scripts/check_constraints.tcl)
	@grep -h '^check_constraints' $(LOGS)/check_constraints_shift.log

check-floorplan: $(BUILD)/$(CHECK_STAGE)
	$(call run,check_floorplan,env CHECK_STAGE=$(CHECK_STAGE) $(RUN_LAYOUT) scripts/check_floorplan.tcl)
	@grep -h '^check_floorplan' $(LOGS)/check_floorplan.log

check-fanout: $(BUILD)/$(CHECK_STAGE)
	$(call run,check_fanout,env CHECK_STAGE=$(CHECK_STAGE) $(RUN_LAYOUT) scripts/check_fanout.tcl)
	@grep -h '^check_fanout' $(LOGS)/check_fanout.log

# Flow check for every landing
# The placement stage legalizes right after global placement, and the checks read the legal
# placement, on which halos and the grid's connections can be judged.
ci-flow: checks

# Layout picture
$(STAMPS)/picture: $(STAMPS)/place FORCE
	$(call stamp,$< flow/lib/picture.tcl flow/peq/setup.tcl)

$(BUILD)/peq_top.png: $(STAMPS)/picture | $(BUILD)/3_3_detail.odb
	$(call run,picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_3_detail.def PICTURE_PNG=$@ $(PICTURE) flow/lib/picture.tcl)

clean:
	rm -rf $(BUILD)

FORCE:
