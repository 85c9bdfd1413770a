# Hanoi-PEQ build

# Design
# peq is release 7.0 with 12-bit feedback, peq14 the derivative with 14-bit feedback. Both
# share the constraints and every stage script that does not depend on the arrangement of the
# memories, and a design's folder under flow/ holds its own settings and scripts. peq_eco is
# release 7.1, the metal-only change of peq's layout, whose sources are peq's with the patches
# of eco/ applied in the build folder.
DESIGN ?= peq
ifeq ($(DESIGN),peq)
DESIGN_JSON := design.json
TOP := peq_top
BUILD ?= build/flow
FLOW := flow/peq
else ifeq ($(DESIGN),peq14)
DESIGN_JSON := design_peq14.json
TOP := peq14_top
BUILD ?= build/flow14
FLOW := flow/peq14
else ifeq ($(DESIGN),peq_eco)
DESIGN_JSON := design_peq_eco.json
TOP := peq_top
BUILD ?= build/flow_eco
FLOW := flow/peq
else
$(error DESIGN is $(DESIGN), not peq, peq14 or peq_eco)
endif

# Read the file list and the memory masters of the design description
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(DESIGN_JSON) $(1))
RTL := $(call design_field,files)
RTL_INCLUDE := $(call design_field,inc)
SRAM_MASTERS := $(call design_field,macros)
ifeq ($(strip $(RTL)),)
$(error no file list in $(DESIGN_JSON))
endif

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk
include tests/settle/settle.mk
include tests/release50/release50.mk
include scripts/ports.mk

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SDC := constraints/peq_func.sdc constraints/peq_shift.sdc constraints/peq_period.tcl
SETUP := $(sort flow/peq/setup.tcl $(FLOW)/setup.tcl) flow/lib/memories.tcl
SETTINGS := $(SETUP) $(DESIGN_JSON) flow/lib/open.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
PICTURE := openroad -exit
export PEQ_BUILD := $(BUILD)
export PEQ_FLOW := $(FLOW)
export PEQ_PORT_LOADING := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"].get("port_loading", "none"))' $(DESIGN_JSON))
export PEQ_PORT_CELLS := $(shell python3 -c 'import json, sys; print(" ".join(f"{k} {v}" for k, v in json.load(open(sys.argv[1]))["flow"].get("port_cells", {}).items()))' $(DESIGN_JSON))
export PEQ_SPARE_AIM := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"].get("spare_aim_um", ""))' $(DESIGN_JSON))
export PEQ_CLOCK_TRUNK_WIDTH := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"].get("clock_trunk_width_um", ""))' $(DESIGN_JSON))
export PEQ_ADVANCE_TRIM := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"].get("memory_advance_trim", ""))' $(DESIGN_JSON))
export PEQ_PORT_COLUMN := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"].get("port_column_um", ""))' $(DESIGN_JSON))

# Take a design's own stage script where it has one, and the shared one of flow/peq otherwise
stage_script = $(firstword $(wildcard $(FLOW)/$(1).tcl) flow/peq/$(1).tcl)

# Name the arrangement of the memories, where the design offers several
# The name enters the floorplan's stamp, so that each arrangement is laid out in its own build.
FLOORPLAN_ARRANGEMENT ?=
export FLOORPLAN_ARRANGEMENT

.PHONY: all base base-netlist synth floorplan place timing cts grt route eco final gds views timing-final checks check-constraints \
	check-floorplan check-fanout check-clocks check-clocks-fault check-clocks-row-fault report-regions report-added report-wire report-power-split report-spares report-spares-fault report-decap report-paths report-classes report-exceptions views-commit check-views check-pins check-pins-floorplan check-pins-fault report-congestion report-corridor picture ci-flow signoff clean FORCE

all: place timing checks picture

synth: $(BUILD)/1_synth/$(TOP).v
floorplan: $(BUILD)/2_2_power.odb
place: $(BUILD)/3_3_detail.odb
timing: $(BUILD)/reports/3_3_detail_func.summary $(BUILD)/reports/3_3_detail_shift.summary
cts: $(BUILD)/4_1_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/6_final.odb
final: eco gds timing-final $(BUILD)/6_final.png
gds: $(BUILD)/6_final.gds
picture: $(BUILD)/$(TOP).png

# Stamp a stage's inputs
# A stage runs again when the content of its inputs changes, not their dates. Its stamp holds the
# hashes of its inputs, among them the stamp of the stage before, the tool versions and any
# arrangement named, and it is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(TOOL_VERSIONS)"; $(if $(FLOORPLAN_ARRANGEMENT),echo "arrangement $(FLOORPLAN_ARRANGEMENT)";) } > $@.new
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
# A run that names SYNTH_NETLIST lays out that committed netlist instead of synthesizing the RTL.
ifdef SYNTH_NETLIST
$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_NETLIST))

$(BUILD)/1_synth/$(TOP).v: $(STAMPS)/synth
	@mkdir -p $(@D)
	@cp $(SYNTH_NETLIST) $@
	@echo "1_synth: took $(SYNTH_NETLIST)"
else
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) $(wildcard $(addsuffix /*.svh,$(RTL_INCLUDE))) $(SDC) tools/synth.tcl $(SETUP))

$(BUILD)/1_synth/$(TOP).v: $(STAMPS)/synth
	$(call run,1_synth,$(RUN_SYNTHESIS) $(BUILD)/1_synth $(addprefix +incdir+,$(RTL_INCLUDE)) $(RTL))
	@grep -h 'FLOW-040' $(LOGS)/1_synth.log
endif

# Floorplan, scan swap and power grid
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stamp,$< $(call stage_script,floorplan) flow/lib/floorplan.tcl $(FLOW)/pin_order.cfg flow/lib/scan.tcl $(SETTINGS) $(SDC))

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan | $(BUILD)/1_synth/$(TOP).v
	$(call run,2_1_floorplan,$(RUN_LAYOUT) $(call stage_script,floorplan))
	@grep -h '^Floorplan:' $(LOGS)/2_1_floorplan.log

$(STAMPS)/power: $(STAMPS)/floorplan FORCE
	$(call stamp,$< $(call stage_script,power) $(SETTINGS) $(SDC))

$(BUILD)/2_2_power.odb: $(STAMPS)/power | $(BUILD)/2_1_floorplan.odb
	$(call run,2_2_power,$(RUN_LAYOUT) $(call stage_script,power))

# Scan chains after a first placement
$(STAMPS)/scan: $(STAMPS)/power FORCE
	$(call stamp,$< $(call stage_script,scan) flow/lib/scan.tcl flow/lib/sides.tcl $(SETTINGS) $(SDC))

$(BUILD)/3_1_scan.odb: $(STAMPS)/scan | $(BUILD)/2_2_power.odb
	$(call run,3_1_scan,$(RUN_LAYOUT) $(call stage_script,scan))
	@grep -h '^Scan:' $(LOGS)/3_1_scan.log

# Global and detailed placement
$(STAMPS)/place: $(STAMPS)/scan FORCE
	$(call stamp,$< $(call stage_script,place) flow/lib/ports.tcl flow/lib/sides.tcl flow/lib/fanout_tree.tcl flow/lib/scan.tcl flow/lib/spares.tcl $(SETTINGS) $(SDC))

$(BUILD)/3_2_global.odb $(BUILD)/3_3_detail.odb &: $(STAMPS)/place | $(BUILD)/3_1_scan.odb
	$(call run,3_place,$(RUN_LAYOUT) $(call stage_script,place))

# Timing at placement in each mode
$(STAMPS)/timing: $(STAMPS)/place FORCE
	$(call stamp,$< flow/lib/report.tcl $(SETTINGS) $(SDC))

$(BUILD)/reports/3_3_detail_%.summary: $(STAMPS)/timing | $(BUILD)/3_3_detail.odb
	$(call run,3_3_detail_$*_timing,env REPORT_STAGE=3_3_detail.odb REPORT_MODE=$* $(RUN_LAYOUT) flow/lib/report.tcl)
	@grep -h '^Design\|^Timing' $(LOGS)/3_3_detail_$*_timing.log

# Clock tree, with setup and hold repair in both modes at both corners
$(STAMPS)/clock: $(STAMPS)/place FORCE
	$(call stamp,$< $(call stage_script,clock) flow/lib/ports.tcl flow/lib/hold.tcl $(SETTINGS) $(SDC))

$(BUILD)/4_1_cts.odb: $(STAMPS)/clock | $(BUILD)/3_3_detail.odb
	$(call run,4_1_cts,$(RUN_LAYOUT) $(call stage_script,clock))
	@grep -h '^Clock:' $(LOGS)/4_1_cts.log

# Global routing, repair on the routes and antenna diodes
$(STAMPS)/grt: $(STAMPS)/clock FORCE
	$(call stamp,$< $(call stage_script,global_route) flow/lib/hold.tcl $(SETTINGS) $(SDC))

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt | $(BUILD)/4_1_cts.odb
	$(call run,5_1_grt,$(RUN_LAYOUT) $(call stage_script,global_route))
	@grep -h '^Global route:\|GRT-0096\|overflow' $(LOGS)/5_1_grt.log | tail -n 4

# Detailed routing and fill
$(STAMPS)/route: $(STAMPS)/grt FORCE
	$(call stamp,$< $(call stage_script,route) $(SETTINGS) $(SDC))

$(BUILD)/5_2_route.odb: $(STAMPS)/route | $(BUILD)/5_1_grt.odb
	$(call run,5_2_route,$(RUN_LAYOUT) $(call stage_script,route))
	@grep -h '^Route:\|ANT-000[12]' $(LOGS)/5_2_route.log

SIGNOFF_OUT ?= build/signoff/$(DESIGN)

# Start of the next metal-only change
# A metal-only change starts from the design's released final layout, laid out again in a
# folder of its own, and that layout must equal the released final DEF byte for byte: release
# 7.0's for peq and release 6.0's for peq14. Until the RTL moves on, the base is laid out from
# the RTL. A change that also changes the RTL first commits the netlist of the base (make
# base-netlist) and names it in BASE_NETLIST. Release 7.1 leaves rtl/ as it is, so its base,
# release 7.0, is still laid out from the RTL. A metal-only change of a chip that carries
# release 5.0 of peq starts from a clean checkout of release 5.0's commit c250a04, whose make
# base rebuilds 5.0's final DEF 8669934d.
ifeq ($(DESIGN),peq14)
BASE_DESIGN := peq14
BASE := build/base14
BASE_DEF_MD5 := 26148d4ab36f9f563356c1e63784f00f
BASE_RELEASE := release 6.0 of peq14
else
BASE_DESIGN := peq
BASE := build/base
BASE_DEF_MD5 := 0fe38aa929fe67ca698dca3cc6658bdb
BASE_RELEASE := release 7.0
endif
BASE_NETLIST ?=

# The target is phony, so that no rule of the base's own build names its final DEF twice.
base: FORCE
	@$(MAKE) --no-print-directory DESIGN=$(BASE_DESIGN) BUILD=$(BASE) $(if $(BASE_NETLIST),SYNTH_NETLIST=$(BASE_NETLIST)) $(BASE)/6_final.odb
	@md5=$$(md5sum < $(BASE)/6_final.def | cut -d ' ' -f 1); \
	if [ "$$md5" != "$(BASE_DEF_MD5)" ]; then echo "base: FAIL, $(BASE)/6_final.def has MD5 $$md5, not $(BASE_DEF_MD5)"; exit 1; fi; \
	echo "base: $(BASE)/6_final.def has MD5 $$md5, the final DEF of $(BASE_RELEASE)"

ifneq ($(DESIGN),peq_eco)

# Routed ECO on the last violations
$(STAMPS)/eco: $(STAMPS)/route FORCE
	$(call stamp,$< $(call stage_script,eco) flow/lib/parasitics.tcl flow/lib/hold.tcl $(SETTINGS) $(SDC))

$(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(STAMPS)/eco | $(BUILD)/5_2_route.odb
	$(call run,6_1_eco,$(RUN_LAYOUT) $(call stage_script,eco))
	@grep -h '^ECO:' $(LOGS)/6_1_eco.log

# Spare cells and the list of those in use
# No metal-only change has been made on this layout, so the list names no used spare.
COMMITTED_VIEWS_DIR := views
SPARE_MANIFEST := $(BUILD)/reports/spares_inserted.tsv
SPARE_ECO_LIST := views/$(TOP)_eco.tsv

else

# Patched sources of release 7.1
# The RTL patch and the model and bench patch are applied in turn to a copy of rtl/, model/ and
# tb/, and each must apply exactly, without offset or fuzz. The copy is made again when the
# content of a source or a patch changes.
ECO_SRC := build/eco_src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*.svh model/*.sv tb/*.sv tb/cells/*.v))

.PHONY: eco-source

eco-source: $(ECO_SRC)/applied

$(STAMPS)/eco-source: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(STAMPS)/eco-source
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  test -s $$patch || { echo "eco-source: FAIL, no patch $$patch"; exit 1; }; \
	  out=$$(patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch 2>&1) \
	    || { echo "$$out"; echo "eco-source: FAIL, $$patch does not apply"; exit 1; }; \
	  if echo "$$out" | grep -qi 'offset\|fuzz'; then echo "$$out"; echo "eco-source: FAIL, $$patch applies only with an offset"; exit 1; fi; \
	  echo "eco-source: applied $$patch"; \
	done
	@touch $@

$(filter $(ECO_SRC)/%,$(RTL) $(call json_field,$(DESIGN_JSON),bench files)): $(ECO_SRC)/applied ;

$(STAMPS)/synth: $(ECO_SRC)/applied

# Metal-only change on release 7.0's layout
# The change reconnects spare cells of the base by hand, routes only the nets whose pins it
# changed and splices them into the base DEF. The final database is read back from that DEF.
$(STAMPS)/eco: base FORCE
	$(call stamp,$(BASE)/6_final.def flow/peq/metal_eco.tcl flow/peq/metal_eco_final.tcl flow/lib/eco.tcl $(SETTINGS))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/views/$(TOP)_eco.tsv &: $(STAMPS)/eco
	$(call run,6_1_metal_eco,env ECO_START=$(BASE)/6_final.def $(RUN_LAYOUT) flow/peq/metal_eco.tcl)
	@grep -h '^ECO:' $(LOGS)/6_1_metal_eco.log
	$(call run,6_2_metal_eco_final,env ECO_START=$(BASE)/6_final.def $(RUN_LAYOUT) flow/peq/metal_eco_final.tcl)
	@grep -h '^ECO:' $(LOGS)/6_2_metal_eco_final.log

# Check the changed layout against release 7.1's
# The change is deterministic, so its final DEF must equal the released one byte for byte.
ECO_DEF_MD5 := 0f71ce4b358b58f38a83d64b9dcca180

.PHONY: check-eco-def

check-eco-def: $(BUILD)/6_final.def
	@md5=$$(md5sum < $< | cut -d ' ' -f 1); \
	if [ "$$md5" != "$(ECO_DEF_MD5)" ]; then echo "check-eco-def: FAIL, $< has MD5 $$md5, not $(ECO_DEF_MD5)"; exit 1; fi; \
	echo "check-eco-def: $< has MD5 $$md5, the final DEF of release 7.1"

# Worst setup and hold through every used spare, in each mode at both corners
.PHONY: report-eco-paths

report-eco-paths: $(BUILD)/6_final.odb
	$(call run,report_eco_paths,env REPORT_STAGE=6_final.odb SPARE_ECO_LIST=$(BUILD)/views/$(TOP)_eco.tsv \
	  $(RUN_LAYOUT) scripts/report_eco_paths.tcl)
	@grep -h '^report_eco_paths: ' $(LOGS)/report_eco_paths.log

# Spare cells and the list of those in use
# The change writes its list of used spares, which is a view of its own and is committed with
# the others. The spares themselves were placed in the base.
COMMITTED_VIEWS_DIR := views/peq_eco
SPARE_MANIFEST := $(BASE)/reports/spares_inserted.tsv
SPARE_ECO_LIST := $(COMMITTED_VIEWS_DIR)/$(TOP)_eco.tsv

endif

base-netlist: base
	@mkdir -p base
	@{ echo "// Netlist of the base layout. Generated by make base-netlist from the output of synthesis. Do not edit."; \
	  sed '1{/generated-by/d}' $(BASE)/1_synth/$(TOP).v; } > base/$(TOP).v
	@echo "base-netlist: wrote base/$(TOP).v"

# Timing of the final layout in every mode and corner
$(STAMPS)/timing-final: $(STAMPS)/eco FORCE
	$(call stamp,$< flow/lib/report_final.tcl flow/lib/parasitics.tcl $(SETTINGS) $(SDC))

timing-final: $(BUILD)/reports/6_final.summary

$(BUILD)/reports/6_final.summary: $(STAMPS)/timing-final | $(BUILD)/6_final.odb
	$(call run,6_final_timing,env REPORT_STAGE=6_final.odb $(RUN_LAYOUT) flow/lib/report_final.tcl)
	@grep -h '^Design\|^Timing' $(LOGS)/6_final_timing.log

# GDS of the final layout, merged with the cells' and memories' own layouts
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM := klayout -zz -r flow/lib/stream.py -rd lyt=$(KIT)/sg13g2.lyt \
	-rd lefs="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),$(KIT)/lef/$(master).lef)" \
	-rd cells="$(KIT)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(KIT)/gds/$(master).gds)"

$(STAMPS)/gds: $(STAMPS)/eco FORCE
	$(call stamp,$< flow/lib/stream.py)

$(BUILD)/6_final.gds: $(STAMPS)/gds | $(BUILD)/6_final.def
	$(call run,6_gds,$(STREAM) -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@)
	@grep -h '^stream:' $(LOGS)/6_gds.log

# Hand-off views
# The Liberty views are written one corner a session, from constraints without the driving
# cells, which would else enter every arc of the model.
VIEWS := $(BUILD)/views

# Name the views that differ between the designs
# Release 5.0's pin order keeps its name, and peq14's is named by its top. The netlist, the
# GDS and the parasitics of both designs are built here and never committed, as the
# specification's deliverables say; the release runs rebuild the GDS byte for byte.
ifeq ($(DESIGN),peq14)
PIN_ORDER_VIEW := $(VIEWS)/$(TOP)_pin_order.cfg
else
PIN_ORDER_VIEW := $(VIEWS)/pin_order.cfg
endif

VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc \
	$(PIN_ORDER_VIEW) $(foreach corner,slow fast,$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
	$(VIEWS)/$(TOP)_spares.txt

views: $(VIEW_FILES)

$(STAMPS)/views: $(STAMPS)/eco FORCE
	$(call stamp,$< flow/lib/views.tcl flow/lib/parasitics.tcl $(SETTINGS) $(SDC))

$(VIEWS)/constraints/peq_func.sdc $(VIEWS)/constraints/peq_shift.sdc &: $(SDC)
	@mkdir -p $(@D)
	@for mode in func shift; do grep -v 'set_driving_cell' constraints/peq_$$mode.sdc > $(@D)/peq_$$mode.sdc; done
	@cp constraints/peq_period.tcl $(@D)/

# Mark a view as generated
# The writer's own first line names the tool and its build, so it gives way to a line that
# names this target, and a committed view stays equal to a rebuilt one across tool updates.
VIEW_NOTE := Generated by make views from the final layout. Do not edit.
define mark_generated
	@for file in $(2); do sed -i '1{/generated-by/d}' $$file && sed -i '1i $(1)' $$file; done
endef

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc &: $(STAMPS)/views | $(BUILD)/6_final.odb
	$(call run,views,env VIEW_KIND=layout $(RUN_LAYOUT) flow/lib/views.tcl)
	$(call mark_generated,# $(VIEW_NOTE),$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc)

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef &: $(STAMPS)/views $(VIEWS)/constraints/peq_func.sdc | $(BUILD)/6_final.odb
	$(call run,views_$*,env VIEW_KIND=timing VIEW_CORNER=$* $(RUN_LAYOUT) flow/lib/views.tcl)
	$(call mark_generated,/* $(VIEW_NOTE) */,$(VIEWS)/$(TOP)_$*.lib)

$(PIN_ORDER_VIEW): $(FLOW)/pin_order.cfg
	@mkdir -p $(@D)
	@{ echo "# Generated by make views from $<. Do not edit."; cat $<; } > $@

# Spare cells of the final layout
# The spare list is a view for the chip team of the spares left, written only when every used
# spare is connected as the change's committed list says and every other spare is whole, tied
# and unloaded. report-spares prints the report.
$(STAMPS)/spares: $(STAMPS)/eco FORCE
	$(call stamp,$< scripts/report_spares.tcl $(SPARE_MANIFEST) $(SPARE_ECO_LIST) $(SETTINGS) $(SDC))

$(VIEWS)/$(TOP)_spares.txt: $(STAMPS)/spares | $(BUILD)/6_final.odb
	$(call run,report_spares,env REPORT_STAGE=6_final.odb SPARE_LIST=$@ SPARE_MANIFEST=$(SPARE_MANIFEST) \
	  SPARE_ECO_LIST=$(SPARE_ECO_LIST) $(RUN_LAYOUT) scripts/report_spares.tcl)

report-spares: $(VIEWS)/$(TOP)_spares.txt
	@grep -h '^report_spares:' $(LOGS)/report_spares.log

# Copy the integrator's views into views/ for a commit
# The copy is a step of its own, so that a rebuild never overwrites the committed views
# before sign-off compares the two.
# peq_eco's views, its list of used spares among them, go to a folder of their own, so that
# peq keeps release 7.0's views and its empty list.
COMMITTED_VIEWS := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib \
	$(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc $(PIN_ORDER_VIEW) $(VIEWS)/$(TOP)_spares.txt \
	$(if $(filter peq_eco,$(DESIGN)),$(VIEWS)/$(TOP)_eco.tsv)

views-commit: $(COMMITTED_VIEWS)
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	@cp $^ $(COMMITTED_VIEWS_DIR)/
	@echo "views-commit: copied $(words $^) views to $(COMMITTED_VIEWS_DIR)/"

# Read the hand-off views back as the integrator will
# The abstract is listed beside release 5.0's, which the chip already places, read from release
# 5.0's commit c250a04. peq's must equal it but for the antenna figures.
RELEASED_ABSTRACT := $(BUILD)/release50/peq_top.lef

$(RELEASED_ABSTRACT): FORCE
	@mkdir -p $(@D)
	@git show c250a04:views/peq_top.lef > $@.new || { echo "check-views: FAIL, cannot read release 5.0's abstract"; exit 1; }
	@mv $@.new $@

check-views: $(VIEW_FILES) $(BUILD)/6_final.gds $(RELEASED_ABSTRACT)
	@mkdir -p $(LOGS)
	@status=0; \
	env CHECK_THREADS=$(CHECKS_THREADS) RELEASED_LEF=$(RELEASED_ABSTRACT) $(RUN_LAYOUT) scripts/check_views.tcl > $(LOGS)/check_views.log 2>&1 || status=$$?; \
	grep -h '^check_views:' $(LOGS)/check_views.log; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL, see $(LOGS)/check_views.log"; exit 1; fi

# Run the read-back of peq's views against a copy of release 5.0's abstract with one pin moved
# by one track, on which the comparison of the abstracts must fail
.PHONY: check-views-fault

check-views-fault: $(VIEW_FILES) $(BUILD)/6_final.gds $(RELEASED_ABSTRACT)
	@mkdir -p $(LOGS) $(BUILD)/bad
	@python3 tests/faults/pin_moved.py $(RELEASED_ABSTRACT) $(BUILD)/bad/peq_top_release50_moved.lef '$(MOVED_PIN)'
	@status=0; \
	env CHECK_THREADS=$(CHECKS_THREADS) RELEASED_LEF=$(BUILD)/bad/peq_top_release50_moved.lef $(RUN_LAYOUT) scripts/check_views.tcl \
	  > $(LOGS)/check_views_bad.log 2>&1 || status=$$?; \
	grep -h '^check_views: FAIL' $(LOGS)/check_views_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q '^check_views: FAIL abstract: .* differs from' $(LOGS)/check_views_bad.log; then \
	  echo "check-views-fault: FAIL, the read-back did not find the moved pin of $(MOVED_PIN)"; exit 1; fi; \
	echo "check-views-fault: pass, the read-back failed on $(MOVED_PIN) moved in release 5.0's abstract"

ifeq ($(DESIGN),peq14)

# Hold the pins to the specification's pin table
# The derivative has no released abstract, so its pins are held to the table of its section in
# the specification: the edge, layer and order of every signal pin, and each return-path input
# at the place of its output.
PIN_TABLE := --table doc/spec.rst --section 'Pins of peq14' --aligned rp_in_ rp_out_

check-pins: $(VIEWS)/$(TOP).lef
	python3 scripts/check_pins.py $< $(PIN_TABLE)

# Hold the pins of the floorplan to the table
FLOORPLAN_LEF := $(BUILD)/abstract/2_2_power.lef

$(FLOORPLAN_LEF): $(BUILD)/2_2_power.odb flow/lib/abstract.tcl
	$(call run,abstract_2_2_power,env CHECK_THREADS=$(CHECKS_THREADS) ABSTRACT_STAGE=2_2_power.odb \
	  ABSTRACT_LEF=$@ $(RUN_LAYOUT) flow/lib/abstract.tcl)

check-pins-floorplan: $(FLOORPLAN_LEF)
	python3 scripts/check_pins.py $< $(PIN_TABLE)

# Run the table check on copies of the floorplan's abstract with two pins swapped and with one
# pin moved to another edge
# The moved pin takes the layer and shape of the pins on its new edge, so that only its edge
# is wrong.
SWAPPED_PINS := 'fb_in_data[3]' 'fb_in_data[4]'
MOVED_PIN := rp_out_data[7]
MOVED_EDGE := east

check-pins-fault: $(FLOORPLAN_LEF)
	@mkdir -p $(BUILD)/bad $(LOGS)
	@python3 tests/faults/pins_swapped.py $< $(BUILD)/bad/$(TOP)_swapped.lef $(SWAPPED_PINS)
	@status=0; python3 scripts/check_pins.py $(BUILD)/bad/$(TOP)_swapped.lef $(PIN_TABLE) > $(LOGS)/check_pins_bad.log 2>&1 || status=$$?; \
	grep -h 'check_pins: FAIL\|edge order differs' $(LOGS)/check_pins_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q 'west edge order differs' $(LOGS)/check_pins_bad.log; then \
	  echo "check-pins-fault: FAIL, the check did not find the swapped pins"; exit 1; fi; \
	echo "check-pins-fault: pass, the check failed on the swapped pins"
	@python3 tests/faults/pin_to_edge.py $< $(BUILD)/bad/$(TOP)_moved.lef '$(MOVED_PIN)' $(MOVED_EDGE)
	@status=0; python3 scripts/check_pins.py $(BUILD)/bad/$(TOP)_moved.lef $(PIN_TABLE) > $(LOGS)/check_pins_moved.log 2>&1 || status=$$?; \
	grep -h 'check_pins: FAIL\|check_pins: pin ' $(LOGS)/check_pins_moved.log; \
	if [ $$status -eq 0 ] || ! grep -qF 'check_pins: pin $(MOVED_PIN) is on the $(MOVED_EDGE) edge' $(LOGS)/check_pins_moved.log; then \
	  echo "check-pins-fault: FAIL, the check did not find $(MOVED_PIN) on the $(MOVED_EDGE) edge"; exit 1; fi; \
	echo "check-pins-fault: pass, the check failed on $(MOVED_PIN) moved to the $(MOVED_EDGE) edge"

else

# Compare the pins with those of release 5.0
# Release 7.0 must replace release 5.0 in the chip unchanged, as 5.0 replaced 4.0, so the
# abstract keeps the size, every pin's rectangles and the obstructions of 5.0 exactly. The
# antenna figures come from the pin cells and wires, so they are listed beside those of 5.0
# and not judged. Commit c250a04 is release 5.0, whose abstract equals release 4.0's (commit
# 9baa3e6) but for the antenna figures.
RELEASED_LEF := c250a04:views/peq_top.lef

check-pins: $(VIEWS)/$(TOP).lef
	@mkdir -p $(BUILD)/reports
	python3 scripts/check_pins.py $< $(RELEASED_LEF) --antenna-report $(BUILD)/reports/antenna_pins.tsv

# Compare the pins of the floorplan with those of release 5.0
# The obstructions are final only after routing, so they are left out here, and the floorplan
# has no antenna figures yet.
FLOORPLAN_LEF := $(BUILD)/abstract/2_2_power.lef

check-pins-floorplan: $(BUILD)/2_2_power.odb
	$(call run,abstract_2_2_power,env CHECK_THREADS=$(CHECKS_THREADS) ABSTRACT_STAGE=2_2_power.odb \
	  ABSTRACT_LEF=$(FLOORPLAN_LEF) $(RUN_LAYOUT) flow/lib/abstract.tcl)
	python3 scripts/check_pins.py $(FLOORPLAN_LEF) $(RELEASED_LEF) --no-obs \
	  --antenna-report $(BUILD)/reports/antenna_pins_2_2_power.tsv

# Run the pin check on copies of the 5.0 abstract with two pins swapped and with one pin moved
# The copies are made from the released abstract, so the faults need no layout.
MOVED_PIN := rp_out_data[7]

check-pins-fault:
	@mkdir -p $(BUILD)/bad $(LOGS)
	@git show $(RELEASED_LEF) > $(BUILD)/bad/peq_top_released.lef
	@python3 tests/faults/pins_swapped.py $(BUILD)/bad/peq_top_released.lef $(BUILD)/bad/peq_top_swapped.lef 'fb_in_data[3]' 'fb_in_data[4]'
	@status=0; python3 scripts/check_pins.py $(BUILD)/bad/peq_top_swapped.lef $(RELEASED_LEF) > $(LOGS)/check_pins_bad.log 2>&1 || status=$$?; \
	grep -h 'check_pins: FAIL\|edge order differs' $(LOGS)/check_pins_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q 'west edge order differs' $(LOGS)/check_pins_bad.log; then \
	  echo "check-pins-fault: FAIL, the check did not find the swapped pins"; exit 1; fi; \
	echo "check-pins-fault: pass, the check failed on the swapped pins"
	@python3 tests/faults/pin_moved.py $(BUILD)/bad/peq_top_released.lef $(BUILD)/bad/peq_top_moved.lef '$(MOVED_PIN)'
	@status=0; python3 scripts/check_pins.py $(BUILD)/bad/peq_top_moved.lef $(RELEASED_LEF) > $(LOGS)/check_pins_moved.log 2>&1 || status=$$?; \
	grep -h 'check_pins: FAIL\|check_pins: pin ' $(LOGS)/check_pins_moved.log; \
	if [ $$status -eq 0 ] || ! grep -qF 'check_pins: pin $(MOVED_PIN) ' $(LOGS)/check_pins_moved.log; then \
	  echo "check-pins-fault: FAIL, the check did not find $(MOVED_PIN) moved"; exit 1; fi; \
	echo "check-pins-fault: pass, the check failed on $(MOVED_PIN) moved by one track"

endif

# Global-route overflow by region, with its picture
report-congestion: $(BUILD)/5_1_grt.odb
	$(call run,report_congestion,env REPORT_STAGE=5_1_grt.odb $(RUN_LAYOUT) scripts/report_congestion.tcl)
	@grep -h '^report_congestion' $(LOGS)/report_congestion.log | tail -n 16
	$(call run,congestion_picture,env CONGESTION_GCELLS=$(BUILD)/reports/5_1_grt_congestion_gcells.tsv \
	  PICTURE_PNG=$(BUILD)/reports/5_1_grt_congestion.png klayout -zz -r flow/lib/congestion_picture.py)

# Tracks of the pass-through corridor against its demand, before placement
report-corridor: $(BUILD)/2_2_power.odb
	$(call run,report_corridor,env REPORT_STAGE=2_2_power.odb $(RUN_LAYOUT) scripts/report_corridor.tcl)
	@grep -h '^report_corridor' $(LOGS)/report_corridor.log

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

# Clock tree of the final layout in every mode at the three corners
check-clocks: $(BUILD)/6_final.odb
	@for mode in func shift; do \
	  for corner in slow typ fast; do \
	    log=$(LOGS)/check_clocks_$${mode}_$${corner}.log; \
	    echo "check_clocks: $$mode at $$corner"; \
	    env CHECK_STAGE=6_final.odb CHECK_MODE=$$mode CHECK_CORNER=$$corner $(RUN_LAYOUT) scripts/check_clocks.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -h '^check_clocks' $$log; \
	    if [ $$status -ne 0 ]; then tail -n 5 $$log; echo "check_clocks: FAIL in $$mode at $$corner, see $$log"; exit 1; fi; \
	  done; \
	done

# Run the clock check with a skew budget far below the skew of the tree
# The target passes when the check fails on the skew of clk in func at the slow corner.
FAULT_SKEW_BUDGET := 0.05

check-clocks-fault: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@status=0; env CLOCK_SKEW_BUDGET=$(FAULT_SKEW_BUDGET) CHECK_STAGE=6_final.odb CHECK_MODE=func CHECK_CORNER=slow \
	  $(RUN_LAYOUT) scripts/check_clocks.tcl > $(LOGS)/check_clocks_bad.log 2>&1 || status=$$?; \
	grep -h '^check_clocks: FAIL' $(LOGS)/check_clocks_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-clocks-fault: FAIL, the check passed a skew budget of $(FAULT_SKEW_BUDGET) ns"; exit 1; fi; \
	grep -q '^check_clocks: FAIL func slow clk: skew between registers [0-9.]* ns, budget' $(LOGS)/check_clocks_bad.log \
	  || { echo "check-clocks-fault: FAIL, no failure on the skew, see $(LOGS)/check_clocks_bad.log"; exit 1; }; \
	echo "check-clocks-fault: pass, the check failed on the skew"

# Run the clock check on a copy of the final layout with one register of a leaf moved above
# the north memory row
# The moved register's wires no longer reach it, so the copy can't be extracted. The check
# reads the final layout's own parasitics of the views instead, and the register's new place
# from the copy. The target passes when the check fails on that leaf.
check-clocks-row-fault: $(BUILD)/6_final.odb $(VIEWS)/$(TOP)_slow.spef
	$(call run,leaf_across_row,$(RUN_LAYOUT) tests/faults/leaf_across_row.tcl)
	@grep -h '^leaf_across_row:' $(LOGS)/leaf_across_row.log
	@status=0; env CHECK_STAGE=bad/leaf_across_row.odb CHECK_MODE=func CHECK_CORNER=slow \
	  CHECK_PARASITICS=$(BUILD)/parasitics/views \
	  $(RUN_LAYOUT) scripts/check_clocks.tcl > $(LOGS)/check_clocks_row_bad.log 2>&1 || status=$$?; \
	grep -h '^check_clocks: FAIL leaf' $(LOGS)/check_clocks_row_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-clocks-row-fault: FAIL, the check passed a leaf across the north row"; exit 1; fi; \
	grep -q '^check_clocks: FAIL leaf .* on both sides of the memory row' $(LOGS)/check_clocks_row_bad.log \
	  || { echo "check-clocks-row-fault: FAIL, no failure on the leaf, see $(LOGS)/check_clocks_row_bad.log"; exit 1; }; \
	echo "check-clocks-row-fault: pass, the check failed on the leaf across the row"

check-fanout: $(BUILD)/$(CHECK_STAGE)
	$(call run,check_fanout,env CHECK_STAGE=$(CHECK_STAGE) $(RUN_LAYOUT) scripts/check_fanout.tcl)
	@grep -h '^check_fanout' $(LOGS)/check_fanout.log

# Standard-cell area by floorplan region
report-regions: $(BUILD)/$(CHECK_STAGE)
	$(call run,report_regions,env CHECK_STAGE=$(CHECK_STAGE) $(RUN_LAYOUT) scripts/report_regions.tcl)
	@grep -h '^report_regions' $(LOGS)/report_regions.log

# Cells added by layout, by class, unit and root net
report-added: $(BUILD)/6_final.odb
	$(call run,report_added,env REPORT_STAGE=6_final.odb $(RUN_LAYOUT) scripts/report_added.tcl)
	@grep -h '^report_added: total' $(LOGS)/report_added.log

# Wire by unit and net class, with the engines' joins to the memories
# WIRE_STAGE=5_1_grt reads the global routes of a layout that is not yet routed.
WIRE_STAGE ?= 6_final

report-wire: $(BUILD)/$(WIRE_STAGE).odb
	$(call run,report_wire_$(WIRE_STAGE),env REPORT_STAGE=$(WIRE_STAGE).odb $(RUN_LAYOUT) scripts/report_wire.tcl)
	@grep -h '^report_wire: \(class \|engine\|total\)' $(LOGS)/report_wire_$(WIRE_STAGE).log

# Workload power by group and unit, from sign-off's table of instances
# The class list is written again first, so that it always matches the final layout.
report-power-split: report-added
	$(call run,report_power_split,python3 scripts/report_power_split.py $(SIGNOFF_OUT)/power/instances.tsv \
	  $(BUILD)/reports/added_cells.tsv $(BUILD)/reports/power_split.rpt)
	@grep -h '^report_power_split: total' $(LOGS)/report_power_split.log

# Workload power of the final layout from the flow
include tests/activity/power_flow.mk

# Decoupling capacitance of the final layout
report-decap: $(BUILD)/6_final.def
	scripts/decap_capacitance.sh

# Path record of the final layout
# Each mode and corner gets a session of its own, since with several corners loaded some clock
# latencies mix them. Late checks are read at the slow corner and early ones at the fast corner.
PATHS := $(BUILD)/reports/paths

report-paths: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS) $(PATHS)
	@rm -f $(PATHS)/6_final.summary
	@for pair in func_slow shift_slow func_fast shift_fast; do \
	  mode=$${pair%_*}; corner=$${pair#*_}; \
	  log=$(LOGS)/report_paths_$$pair.log; \
	  echo "report_paths: $$mode at $$corner"; \
	  env REPORT_STAGE=6_final.odb REPORT_MODE=$$mode REPORT_CORNER=$$corner $(RUN_LAYOUT) scripts/report_paths.tcl > $$log 2>&1 \
	    || { tail -n 5 $$log; echo "report_paths: FAIL in $$mode at $$corner, see $$log"; exit 1; }; \
	done
	@cat $(PATHS)/6_final.summary

# Worst setup path of each class at placement, global route and the final layout
# CLASS_STAGES names fewer stages for a layout that is not yet routed.
CLASS_STAGES ?= 3_3_detail 5_1_grt 6_final

report-classes: $(foreach stage,$(CLASS_STAGES),$(BUILD)/$(stage).odb)
	@mkdir -p $(LOGS)
	@for stage in $(CLASS_STAGES); do \
	  log=$(LOGS)/report_classes_$$stage.log; \
	  env REPORT_STAGE=$$stage.odb $(RUN_LAYOUT) scripts/report_classes.tcl > $$log 2>&1 \
	    || { tail -n 5 $$log; echo "report_classes: FAIL on $$stage, see $$log"; exit 1; }; \
	  grep -h '^report_classes: [0-9]' $$log; \
	done

# Exceptions of each mode on the final layout
report-exceptions: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@for mode in func shift; do \
	  log=$(LOGS)/report_exceptions_$$mode.log; \
	  echo "report_exceptions: $$mode"; \
	  env REPORT_STAGE=6_final.odb REPORT_MODE=$$mode REPORT_CORNER=slow $(RUN_LAYOUT) scripts/report_exceptions.tcl > $$log 2>&1 \
	    || { tail -n 5 $$log; echo "report_exceptions: FAIL in $$mode, see $$log"; exit 1; }; \
	  grep -h '^report_exceptions: line\|^Timed' $$log; \
	done

# Flow check for every landing
# The placement stage legalizes right after global placement, and the checks read the legal
# placement, on which halos and the grid's connections can be judged.
ci-flow: checks check-pins-floorplan check-pins-fault

# Layout pictures of the placement and of the final layout
$(STAMPS)/picture: $(STAMPS)/place FORCE
	$(call stamp,$< flow/lib/picture.tcl $(SETUP))

$(BUILD)/$(TOP).png: $(STAMPS)/picture | $(BUILD)/3_3_detail.odb
	$(call run,picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_3_detail.def PICTURE_PNG=$@ $(PICTURE) flow/lib/picture.tcl)

$(STAMPS)/picture-final: $(STAMPS)/eco FORCE
	$(call stamp,$< flow/lib/picture.tcl $(SETUP))

$(BUILD)/6_final.png: $(STAMPS)/picture-final | $(BUILD)/6_final.def
	$(call run,picture_final,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ $(PICTURE) flow/lib/picture.tcl)

# Sign-off of the final layout and the project's own checks
# Every stage runs again where its inputs changed, so that a clean checkout builds the whole
# flow first. All checks run, and the target fails if any of them failed. peq's sign-off also
# signs off peq_eco, the metal-only change of its layout, after it.
.PHONY: signoff-level

ifeq ($(DESIGN),peq)
signoff:
	@status=0; \
	$(MAKE) --no-print-directory DESIGN=peq signoff-level || status=1; \
	$(MAKE) --no-print-directory DESIGN=peq_eco signoff-level || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL in peq or peq_eco"; exit 1; fi; \
	echo "signoff: peq and peq_eco passed every check"
else
signoff: signoff-level
endif

signoff-level: synth final views
	@status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(if $(filter-out peq14,$(DESIGN)),$(MAKE) --no-print-directory check-views-fault || status=1;) \
	$(MAKE) --no-print-directory check-pins || status=1; \
	$(MAKE) --no-print-directory report-spares || status=1; \
	for target in $(PORT_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	$(MAKE) --no-print-directory netlist-checks SCAN_NETLIST=$(CHECKS_OUT)/netlists/6_final.v \
	  EQUIVALENCE_LAYOUT=$(BUILD)/6_final.odb || status=1; \
	$(if $(filter peq_eco,$(DESIGN)),$(MAKE) --no-print-directory check-eco-def || status=1;) \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: every check passed"

clean:
	rm -rf $(BUILD)

FORCE:

# Continuous integration
# Each step runs even when an earlier one fails, and the last line counts them. A step names
# its design and target, and the release 5.0 benches run on the 12-bit configuration.
CI_OUT := build/ci/$(DESIGN)
CI_STEPS := peq:ci-bench peq14:ci-bench peq:bench-release50 peq:bench-settle peq14:bench-settle \
	peq:bench-settle-fault peq:ci-flow peq14:ci-flow peq:equivalence peq14:equivalence peq:equivalence-release50 \
	peq:ci-early peq14:ci-early peq:check-pin-loads-fault peq14:check-pin-loads-fault \
	peq_eco:eco-source peq_eco:ci-bench peq_eco:ci-early

.PHONY: ci ci-bench ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  design=$${step%%:*}; target=$${step#*:}; \
	  echo "ci: $$target of $$design"; \
	  if $(MAKE) --no-print-directory DESIGN=$$design $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$target of $$design failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench: $(if $(filter peq_eco,$(DESIGN)),eco-source)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/bench

# The metal-only change is not laid out in CI, so peq_eco's early run reads a trial placement
# of the patched sources' netlist by peq's own stages, with its scan chains stitched.
ci-early: $(BUILD)/3_3_detail.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_3_detail.def --out $(CI_OUT)/early

# Run the spare report on a layout with planted faults
# The copy has an unused spare resized, one removed, an unused buffer driving an untied input,
# a used spare's input on another net than the list of used spares says, and an unused spare
# taken into use without being listed. Where the change's list names no spare, the fault script
# first takes a spare into use itself. The report reads the copy's own list, and the target
# passes when the report fails on each of the faults.
report-spares-fault: $(BUILD)/6_final.odb
	$(call run,spares_bad,env SPARE_ECO_LIST=$(SPARE_ECO_LIST) $(RUN_LAYOUT) tests/faults/spares_bad.tcl)
	@status=0; env REPORT_STAGE=bad/spares_bad.odb SPARE_LIST=$(BUILD)/bad/spares.txt SPARE_MANIFEST=$(SPARE_MANIFEST) \
	  SPARE_ECO_LIST=$(BUILD)/bad/spares_used.tsv $(RUN_LAYOUT) scripts/report_spares.tcl > $(LOGS)/report_spares_bad.log 2>&1 || status=$$?; \
	grep -h '^report_spares: FAIL' $(LOGS)/report_spares_bad.log; \
	if [ $$status -eq 0 ]; then echo "report-spares-fault: FAIL, the report passed the bad layout"; exit 1; fi; \
	for text in 'was resized' 'was removed' 'is not tied' 'drives spare_' 'but the list of used spares names' 'is not listed as used'; do \
	  grep -q "^report_spares: FAIL .*$$text" $(LOGS)/report_spares_bad.log \
	    || { echo "report-spares-fault: FAIL, no failure that says '$$text'"; exit 1; }; \
	done; \
	echo "report-spares-fault: pass, the report failed on every planted fault"

# Read register activity and the price of its clock gates
include tests/activity/activity.mk
