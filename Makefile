# Varde-HLR

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow

# Pin the thread count so that runs repeat and two flows fit side by side.
NUM_CORES := 4
PYTHON    ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
export TMPDIR := /tmp

BUILD   := build/varde_hlr
SOURCES := $(sort $(wildcard rtl/*.sv rtl/*.v))

RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs
STAMPS  := $(BUILD)/stamps
KIT_MK  := $(BUILD)/kit/macros.mk
WITHDRAWN := flow/varde_hlr/withdrawn.txt
SIGNOFF_CONFIG := signoff/varde_hlr_125.toml

# Read the grade's clk period
GRADE_SDC    := constraints/varde_hlr_grade.sdc
GRADE_PERIOD := $(shell sed -n 's/^set hlr_grade_period *\([0-9.]*\) *$$/\1/p' $(GRADE_SDC))
ifeq ($(GRADE_PERIOD),)
$(error no hlr_grade_period in $(GRADE_SDC))
endif

# Override the merge queue depth
ifneq ($(MERGE_QUEUE_DEPTH),)
DEPTH_ARGS := VERILOG_DEFINES=-DHLR_MERGE_QUEUE_DEPTH=$(MERGE_QUEUE_DEPTH)
endif

# Call the OpenROAD flow scripts
ORFS = $(MAKE) --no-print-directory $(ORFS_ARGS) \
  RESULTS_DIR=$(CURDIR)/$(RESULTS) LOG_DIR=$(CURDIR)/$(LOGS) \
  REPORTS_DIR=$(CURDIR)/$(REPORTS) OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects
ORFS_ARGS = -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/varde_hlr/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) \
  VARDE_ROOT=$(CURDIR) \
  VARDE_SOURCES="$(abspath $(SOURCES))" \
  VARDE_KIT_MK=$(CURDIR)/$(KIT_MK) \
  VARDE_GRADE_PERIOD=$(GRADE_PERIOD) \
  NUM_CORES=$(NUM_CORES) $(DEPTH_ARGS)

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
# Set the project scripts' environment
FLOW_ENV = VARDE_ROOT=$(CURDIR) VARDE_KIT_MK=$(CURDIR)/$(KIT_MK) VARDE_BUILD=$(CURDIR)/$(BUILD) \
  VARDE_RESULTS=$(CURDIR)/$(RESULTS) VARDE_REPORTS=$(CURDIR)/$(REPORTS)

# List the stage inputs
FLOW_LIB      := $(sort $(wildcard flow/lib/*.tcl))
SYNTH_INPUTS  := $(SOURCES) flow/varde_hlr/config.mk constraints/varde_hlr_flow.sdc \
                 constraints/varde_hlr_common.sdc $(GRADE_SDC) $(WITHDRAWN) scripts/setup_kit.py
FP_INPUTS     := flow/varde_hlr/config.mk flow/varde_hlr/floorplan_size.tcl flow/varde_hlr/floorplan_post.tcl \
                 flow/varde_hlr/floorplan.tcl flow/varde_hlr/tapcell.tcl flow/varde_hlr/pdn.tcl \
                 flow/varde_hlr/make_tracks.tcl flow/varde_hlr/fastroute.tcl $(FLOW_LIB)
GP_INPUTS     := flow/varde_hlr/config.mk flow/varde_hlr/layer_rc.tcl flow/varde_hlr/pins.tcl flow/varde_hlr/pins_post.tcl flow/varde_hlr/pins_release.tcl flow/varde_hlr/scan_stitch.tcl $(FLOW_LIB)
DP_INPUTS     := flow/varde_hlr/config.mk flow/varde_hlr/layer_rc.tcl flow/varde_hlr/place_repair.tcl flow/varde_hlr/place_post.tcl $(FLOW_LIB)
CTS_INPUTS    := flow/varde_hlr/route.mk flow/varde_hlr/layer_rc.tcl flow/varde_hlr/clock.tcl flow/varde_hlr/clock_post.tcl \
                 flow/varde_hlr/sram_leads.tcl \
                 constraints/varde_hlr_flow.sdc constraints/varde_hlr_common.sdc $(GRADE_SDC) $(FLOW_LIB)
GRT_INPUTS    := flow/varde_hlr/route.mk flow/varde_hlr/layer_rc.tcl flow/varde_hlr/grt_adjust.tcl flow/varde_hlr/input_diodes.tcl flow/varde_hlr/grt_post.tcl $(FLOW_LIB)
DRT_INPUTS    := flow/varde_hlr/route.mk flow/varde_hlr/route_eco.tcl flow/varde_hlr/sram_leads.tcl flow/varde_hlr/layer_rc.tcl $(FLOW_LIB)
FINAL_INPUTS  := flow/varde_hlr/route.mk flow/varde_hlr/layer_rc.tcl flow/varde_hlr/final_post.tcl $(FLOW_LIB)

.PHONY: all help setup synth floorplan place gp cts grt route final gds eco routed-png design-json ci check-floorplan place-timing signoff-early tests layout-png depth-counts sim-extra place-ir \
        pin-table test-pins test-withdrawn test-flow-check test-check-floorplan check-tm2 test-tm2 ci-scan signoff-function check signoff signoff-full check-tm2-final check-input-diodes test-input-diodes signoff-record signoff-release test-models density check-withdrawn-final check-antenna-strict test-antenna-strict clean-flow views FORCE
FORCE:

all: place

help:
	@echo "make setup            macro list from the installed SRAM kit, withdrawn shapes refused"
	@echo "make synth            synthesis, netlist checked for withdrawn macros, cells counted"
	@echo "make floorplan        core from the synthesized area, macros, scan flops, keep-outs, grid"
	@echo "make place            pins, global placement, scan chains, repair, detailed placement, placed timing"
	@echo "make cts              clock trees, SRAM clocks ahead of the registers, setup and hold repair"
	@echo "make grt              antenna diodes at the input pins, global routing, repair and antenna diodes"
	@echo "make route            detailed routing and fill cells"
	@echo "make final            extraction and final timing, then the GDS with the macros merged"
	@echo "make gds              the same as make final"
	@echo "make eco              diodes at the gates that the strict antenna reading flags, those nets routed again,"
	@echo "                      final timing and the GDS that sign-off reads"
	@echo "make routed-png       picture of the routed layout"
	@echo "make views            hand-off views of the routed block: GDS, LEF, netlist, SPEF, timing models, SDC"
	@echo "make pin-table        the pin table of release 1.0 from its committed abstract (flow/varde_hlr/pins_release.tcl)"
	@echo "make design-json      the grade's clk period from constraints/varde_hlr_grade.sdc into design.json"
	@echo "make ci               synthesis to global placement, then the flow and floorplan checks"
	@echo "make check-floorplan  floorplan and scan check of the placed design"
	@echo "make signoff-early    signoff run --early on the globally placed database"
	@echo "make place-ir         static IR drop of the placed design at the slow corner"
	@echo "make layout-png       picture of the placed layout"
	@echo "make depth-counts     synthesized cell counts at merge queue depths 4, 8 and 16"
	@echo "make sim-extra        the bench runs beyond sign-off's twelve: border_drift and merge_rate"
	@echo "make tests            the checks' own tests on planted faults"
	@echo "make check-scan       scan shift simulation of the latest database through every chain"
	@echo "make check-clocks     skew, insertion delay, SRAM lead and clock slew at both corners"
	@echo "make density          layer densities of the GDS over the outline (no fill in the block)"
	@echo "make check-input-diodes  antenna diode beside every gate that an input pin drives, routed block"
	@echo "make check-antenna-strict  antenna ratios of the GDS, counting diffusion only where lower metals join it"
	@echo "make signoff-record   sign-off run that renews runs/signoff.csv (SIGNOFF_ONLY=checks narrows it)"
	@echo "make signoff-release  sign-off run under the release bars, on the same build"
	@echo "make signoff          from the RTL to the GDS, then the full sign-off run and the own checks beside it (RECORD=1 renews runs/signoff.csv)"
	@echo "make check            what CI runs: sign-off function checks, reset simulation, flow to global placement and its checks"
	@echo "Variables: MERGE_QUEUE_DEPTH=4..16 (synthesis counts; the block is built at depth 8)"

# Stamp the inputs by content
$(STAMPS)/params.txt: FORCE
	@mkdir -p $(STAMPS)
	@echo "MERGE_QUEUE_DEPTH=$(MERGE_QUEUE_DEPTH)" | cmp -s - $@ || echo "MERGE_QUEUE_DEPTH=$(MERGE_QUEUE_DEPTH)" > $@
$(STAMPS)/synth.in: $(STAMPS)/params.txt FORCE
	@test -n "$(SOURCES)" || { echo "no RTL: rtl/*.sv is empty"; exit 1; }
	@scripts/stamp.sh $@ $(SYNTH_INPUTS) $(STAMPS)/params.txt
$(STAMPS)/fp.in: FORCE
	@scripts/stamp.sh $@ $(FP_INPUTS)
$(STAMPS)/gp.in: FORCE
	@scripts/stamp.sh $@ $(GP_INPUTS)
$(STAMPS)/dp.in: FORCE
	@scripts/stamp.sh $@ $(DP_INPUTS)
$(STAMPS)/cts.in: FORCE
	@scripts/stamp.sh $@ $(CTS_INPUTS)
$(STAMPS)/grt.in: FORCE
	@scripts/stamp.sh $@ $(GRT_INPUTS)
$(STAMPS)/drt.in: FORCE
	@scripts/stamp.sh $@ $(DRT_INPUTS)
$(STAMPS)/final.in: FORCE
	@scripts/stamp.sh $@ $(FINAL_INPUTS)

# List the kit's macros
setup: $(KIT_MK)
$(KIT_MK): $(STAMPS)/synth.in
	$(PYTHON) scripts/setup_kit.py --withdrawn $(WITHDRAWN) --out $(BUILD)/kit $(SOURCES)
	@touch $@

# Synthesize the RTL
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.in $(KIT_MK)
	$(ORFS) clean_synth
	$(ORFS) synth
	$(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN) $(RESULTS)/1_2_yosys.v $(shell sed -n 's/^VARDE_MACRO_LEFS = //p' $(KIT_MK))
	$(PYTHON) scripts/synth_count.py $(REPORTS)/synth_stat.txt $(RESULTS)/1_2_yosys.v | tee $(REPORTS)/synth_count.txt
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

# Build the floorplan
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/fp.in
	$(ORFS) do-floorplan

# Place the design
gp: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/gp.in
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb $(REPORTS)/place_timing.txt
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/dp.in
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Build the clock trees
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.in
	$(ORFS) do-4_1_cts do-4_cts

# Run global routing
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.in
	$(ORFS) do-5_1_grt

# Route and insert fill cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/drt.in
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Report timing, write the GDS
final gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.in
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds
	@test -s $@

# Repair the strict antenna misses
# Sign-off's antenna check and the kit's deck pass a gate that its driver joins only through
# a metal above the one being etched. The ECO reads the strict reading of the routed GDS,
# puts a diode beside each gate that it flags, routes those nets again, and writes the
# database and GDS that sign-off reads.
ECO        := $(BUILD)/antenna_eco
FINAL      := $(ECO)/results
ECO_INPUTS := flow/varde_hlr/config.mk flow/varde_hlr/antenna_eco.tcl flow/varde_hlr/fastroute.tcl \
              scripts/check_antenna_strict.py $(FLOW_LIB)
ECO_ORFS = $(MAKE) --no-print-directory $(ORFS_ARGS) \
  RESULTS_DIR=$(CURDIR)/$(FINAL) LOG_DIR=$(CURDIR)/$(ECO)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO)/reports OBJECTS_DIR=$(CURDIR)/$(ECO)/objects
$(STAMPS)/eco.in: FORCE
	@scripts/stamp.sh $@ $(ECO_INPUTS)

eco: $(FINAL)/6_final.gds
$(ECO)/base/antenna.lyrdb: $(RESULTS)/6_final.gds
	$(call antenna_strict,$<,$(ECO)/base)
$(FINAL)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO)/base/antenna.lyrdb $(STAMPS)/eco.in
	@mkdir -p $(FINAL) $(ECO)/logs
	@rm -f $(ECO)/gates.txt
	$(PYTHON) scripts/check_antenna_strict.py --points $(ECO)/gates.txt $(ECO)/base/antenna.lyrdb \
	  > $(ECO)/base/check.txt || test -f $(ECO)/gates.txt || { cat $(ECO)/base/check.txt; exit 1; }
	@grep '^antenna_strict' $(ECO)/base/check.txt
	env VARDE_LIB=$(CURDIR)/flow/lib VARDE_FLOW=$(CURDIR)/flow/varde_hlr $(FLOW_ENV) \
	  $$(sed -n 's/^export \(M[AI][XN]_ROUTING_LAYER\) *= *\(.*\)/\1=\2/p' flow/varde_hlr/config.mk) \
	  VARDE_DB=$(CURDIR)/$(RESULTS)/6_final.odb VARDE_ECO_GATES=$(CURDIR)/$(ECO)/gates.txt \
	  VARDE_ECO_WORK=$(CURDIR)/$(ECO) VARDE_ECO_OUT=$(CURDIR)/$(FINAL)/6_1_fill.tmp.odb \
	  $(OPENROAD) flow/varde_hlr/antenna_eco.tcl > $(ECO)/logs/antenna_eco.log 2>&1 \
	  || { tail -20 $(ECO)/logs/antenna_eco.log; exit 1; }
	@grep 'antenna eco:' $(ECO)/logs/antenna_eco.log
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_1_fill.sdc
	mv $(FINAL)/6_1_fill.tmp.odb $@
$(FINAL)/6_final.odb: $(FINAL)/6_1_fill.odb $(STAMPS)/final.in
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_final.sdc
	$(ECO_ORFS) do-6_report
$(FINAL)/6_final.gds: $(FINAL)/6_final.odb
	$(ECO_ORFS) do-gds
	@test -s $@

# Write the pin table of release 1.0, from its committed abstract, which the pin placement
# step keeps every later build to.
PIN_RELEASE        := 1.0
PIN_RELEASE_COMMIT := 044328f
pin-table:
	git show $(PIN_RELEASE_COMMIT):views/varde_hlr.lef > $(BUILD)/release_pins.lef
	$(PYTHON) scripts/pin_table.py $(BUILD)/release_pins.lef "$(PIN_RELEASE) (commit $(PIN_RELEASE_COMMIT))" > flow/varde_hlr/pins_release.tcl

# Write the grade's period into design.json, which sign-off reads and cannot take a variable.
design-json:
	$(PYTHON) scripts/design_json.py $(GRADE_SDC) design.json

# Report placed timing
place-timing: $(REPORTS)/place_timing.txt
$(REPORTS)/place_timing.txt: $(RESULTS)/3_place.odb scripts/place_timing.tcl constraints/varde_hlr_func.sdc constraints/varde_hlr_common.sdc $(GRADE_SDC)
	$(FLOW_ENV) VARDE_DB=$(CURDIR)/$< $(OPENROAD) scripts/place_timing.tcl 2>&1 | tee $(LOGS)/place_timing.log
	@mv $(REPORTS)/place_timing.tmp $@
	@sed -n '/^== summary/,/^== end summary/p' $@

# Report placed IR drop
place-ir: $(REPORTS)/place_ir.txt
$(REPORTS)/place_ir.txt: $(RESULTS)/3_place.odb scripts/place_ir.tcl
	$(FLOW_ENV) VARDE_DB=$(CURDIR)/$< $(OPENROAD) scripts/place_ir.tcl > $(LOGS)/place_ir.log 2>&1
	@grep -E '^(Total|Net |Worstcase|Average IR)' $(LOGS)/place_ir.log | tee $@.tmp
	@test $$(grep -c 'Worstcase IR' $@.tmp) -eq 2
	@mv $@.tmp $@

# Check the globally placed design
ci: $(RESULTS)/3_3_place_gp.odb
	@for mode in func shift; do \
	  $(FLOW_ENV) VARDE_MODE=$$mode VARDE_DB=$(CURDIR)/$< $(OPENROAD) scripts/flow_check.tcl 2>&1 \
	    | tee $(LOGS)/flow_check_$$mode.log | grep -E '^(PASS|FAIL|FLOW CHECK|Error)'; \
	  grep -q '^FLOW CHECK: PASS' $(LOGS)/flow_check_$$mode.log; done
	$(PYTHON) scripts/check_floorplan.py --db $(RESULTS)/3_3_place_gp.odb --build $(BUILD) --stage gp

# Check the placed floorplan
check-floorplan: $(RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --db $(RESULTS)/3_place.odb --build $(BUILD) --stage place

# Run early sign-off
signoff-early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff_early

# Draw the placed layout
layout-png: $(RESULTS)/3_place.odb
	VARDE_DB=$(CURDIR)/$< VARDE_PNG=$(CURDIR)/$(REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit scripts/layout_png.tcl 2>&1 | grep -E 'layout_png|ERROR|Error'
	@test -s $(REPORTS)/3_place.png

# Draw the routed layout
routed-png: $(FINAL)/6_final.odb
	VARDE_DB=$(CURDIR)/$< VARDE_PNG=$(CURDIR)/$(REPORTS)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit scripts/routed_png.tcl 2>&1 | grep -E 'routed_png|ERROR|Error'
	@test -s $(REPORTS)/6_final.png

# Write the hand-off views
VARDE_VIEWS_OUT ?= $(BUILD)/views
VIEW_FILES := varde_hlr.gds varde_hlr.lef varde_hlr.v varde_hlr_slow.spef varde_hlr_fast.spef varde_hlr_typ.spef \
  varde_hlr_func_slow.lib varde_hlr_func_fast.lib varde_hlr_func_typ.lib varde_hlr_func.sdc varde_hlr_shift.sdc \
  varde_hlr_macros.txt
# Compare models with flat timing
MODEL_LOADS    := 0.005 0.05
MODEL_BOUND_PS := 20
# Run extraction first, then the SDC, because the timing models read the SDC.
VIEW_SESSIONS := extract:slow extract:fast extract:typ sdc:func sdc:shift model:slow model:fast model:typ layout:all
views: $(FINAL)/6_final.gds
	@mkdir -p $(VARDE_VIEWS_OUT)/logs
	@cd $(VARDE_VIEWS_OUT) && rm -f $(VIEW_FILES)
	@failed=0; \
	for session in $(VIEW_SESSIONS); do \
	  view=$${session%%:*}; which=$${session#*:}; log=$(VARDE_VIEWS_OUT)/logs/$${view}_$$which.log; \
	  echo "views: $$view $$which"; \
	  VARDE_VIEW=$$view VARDE_CORNER=$$which VARDE_MODE=$$which VARDE_DB=$(CURDIR)/$(FINAL)/6_final.odb \
	    VARDE_VIEWS_OUT=$(abspath $(VARDE_VIEWS_OUT)) $(FLOW_ENV) $(OPENROAD) scripts/write_views.tcl > $$log 2>&1 \
	    || { failed=1; echo "views: $$view $$which stopped, see $$log"; }; \
	  grep -E '^(views|FAIL|Error|\[ERROR)' $$log || true; \
	done; \
	echo "views: copying $(FINAL)/6_final.gds"; \
	cp $(FINAL)/6_final.gds $(VARDE_VIEWS_OUT)/varde_hlr.gds || failed=1; \
	for view in gds compare; do \
	  VARDE_VIEW=$$view VARDE_VIEWS_OUT=$(abspath $(VARDE_VIEWS_OUT)) $(FLOW_ENV) $(OPENROAD) scripts/write_views.tcl \
	    > $(VARDE_VIEWS_OUT)/logs/$$view.log 2>&1 || failed=1; \
	  grep -E '^(views|FAIL|Error|\[ERROR)' $(VARDE_VIEWS_OUT)/logs/$$view.log || true; \
	done; \
	echo "views: macro list"; \
	{ echo "# Macro list of varde_hlr, written by make views from the setup script's reading of the installed kit"; \
	  grep -v '^#' $(WITHDRAWN) | awk 'NF { print "refused", $$1 }'; \
	  for macro in $$(sed -n 's/^VARDE_MACROS = //p' $(KIT_MK)); do echo "used $$macro"; done; \
	  grep -v '^#' $(BUILD)/kit/available.txt | awk 'NF { print "available", $$1 }'; \
	} > $(VARDE_VIEWS_OUT)/varde_hlr_macros.txt || failed=1; \
	grep -c '^used' $(VARDE_VIEWS_OUT)/varde_hlr_macros.txt | sed 's/^/views: shapes used /'; \
	echo "views: models against flat timing, $(MODEL_LOADS) pF"; \
	mkdir -p $(VARDE_VIEWS_OUT)/compare; \
	for corner in slow fast typ; do for load in $(MODEL_LOADS); do for side in flat model; do \
	  while [ $$(jobs -rp | wc -l) -ge $(NUM_CORES) ]; do wait -n || true; done; \
	  VARDE_SIDE=$$side VARDE_CORNER=$$corner VARDE_LOAD=$$load VARDE_VIEWS_OUT=$(abspath $(VARDE_VIEWS_OUT)) \
	    VARDE_TABLE=$(abspath $(VARDE_VIEWS_OUT))/compare/$${side}_$${corner}_$$load.txt $(FLOW_ENV) \
	    sta -no_init -no_splash -exit scripts/compare_models.tcl > $(VARDE_VIEWS_OUT)/logs/compare_$${side}_$${corner}_$$load.log 2>&1 & \
	done; done; done; \
	wait; \
	for corner in slow fast typ; do for side in flat model; do \
	  cat $(foreach load,$(MODEL_LOADS),$(VARDE_VIEWS_OUT)/compare/$${side}_$${corner}_$(load).txt) \
	    > $(VARDE_VIEWS_OUT)/compare/$${side}_$$corner.txt || failed=1; \
	done; done; \
	$(PYTHON) scripts/compare_models.py --bound-ps $(MODEL_BOUND_PS) \
	  $(foreach corner,slow fast typ,$(corner):$(VARDE_VIEWS_OUT)/compare/flat_$(corner).txt:$(VARDE_VIEWS_OUT)/compare/model_$(corner).txt) \
	  | tee $(VARDE_VIEWS_OUT)/logs/compare_models.log | sed 's/^/views: /' || failed=1; \
	missing=""; \
	for file in $(VIEW_FILES); do test -s $(VARDE_VIEWS_OUT)/$$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL views: missing or empty in $(VARDE_VIEWS_OUT):$$missing"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "FAIL views: a session or check failed, see $(VARDE_VIEWS_OUT)/logs"; exit 1; fi; \
	echo "views: $(VARDE_VIEWS_OUT): $(VIEW_FILES)"; \
	echo "views: PASS"

# Report the GDS layer densities
density: $(FINAL)/6_final.gds
	$(PYTHON_EXE) scripts/layer_density.py $(FINAL)/6_final.gds varde_hlr | tee $(REPORTS)/layer_density.txt

# Test the model comparison
test-models:
	@test -s $(VARDE_VIEWS_OUT)/compare/flat_slow_0.005.txt || { echo "test-models: run make views first"; exit 1; }
	VARDE_SIDE=model VARDE_CORNER=slow VARDE_LOAD=0.005 VARDE_VIEWS_OUT=$(abspath $(VARDE_VIEWS_OUT)) \
	  VARDE_MODEL_LIB=$(abspath $(VARDE_VIEWS_OUT))/varde_hlr_func_typ.lib \
	  VARDE_TABLE=$(abspath $(VARDE_VIEWS_OUT))/compare/bad_model_slow.txt $(FLOW_ENV) \
	  sta -no_init -no_splash -exit scripts/compare_models.tcl > $(VARDE_VIEWS_OUT)/logs/compare_bad_model.log 2>&1
	@if $(PYTHON) scripts/compare_models.py --bound-ps $(MODEL_BOUND_PS) \
	  slow:$(VARDE_VIEWS_OUT)/compare/flat_slow_0.005.txt:$(VARDE_VIEWS_OUT)/compare/bad_model_slow.txt \
	  > $(VARDE_VIEWS_OUT)/logs/compare_bad_model_result.log; then \
	  echo "test-models: FAIL, the typical model passed as the slow one"; exit 1; fi
	@grep -c '^FAIL' $(VARDE_VIEWS_OUT)/logs/compare_bad_model_result.log | sed 's/^/test-models: /; s/$$/ slacks beyond the bound/'
	@echo "test-models: PASS (the typical model read as the slow one failed the comparison)"

# Count cells per queue depth
depth-counts: $(KIT_MK)
	@for depth in 4 8 16; do \
	  echo "depth-counts: synthesizing at merge queue depth $$depth"; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/varde_hlr/config.mk \
	    WORK_HOME=$(CURDIR)/$(BUILD)/depth$$depth VARDE_ROOT=$(CURDIR) VARDE_SOURCES="$(abspath $(SOURCES))" \
	    VARDE_KIT_MK=$(CURDIR)/$(KIT_MK) VARDE_GRADE_PERIOD=$(GRADE_PERIOD) NUM_CORES=$(NUM_CORES) VERILOG_DEFINES=-DHLR_MERGE_QUEUE_DEPTH=$$depth \
	    synth > $(BUILD)/depth$$depth.log 2>&1 || { tail -20 $(BUILD)/depth$$depth.log; exit 1; }; \
	  $(PYTHON) scripts/synth_count.py $(BUILD)/depth$$depth/results/ihp-sg13g2/varde_hlr/base/1_2_yosys.v \
	    | grep -E '^(cells|buffers|flops|cell_area)' | sed "s/^/depth $$depth: /"; \
	done

# Test checks on planted faults
tests: test-reset-x test-pins test-withdrawn test-flow-check test-check-floorplan test-tm2 test-scan test-clocks test-input-diodes test-models \
  test-antenna-strict
test-pins: $(RESULTS)/3_place.odb
	VARDE_LIB=$(CURDIR)/flow/lib VARDE_FLOW=$(CURDIR)/flow/varde_hlr VARDE_DB=$(CURDIR)/$< \
	  openroad -no_init -no_splash -exit tests/cases/pins_bad/check.tcl 2>&1 | tee $(LOGS)/test_pins.log | grep '^test-pins'
	@grep -q '^test-pins: PASS' $(LOGS)/test_pins.log

test-withdrawn:
	@if $(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN) tests/cases/withdrawn_ref/netlist.v tests/cases/withdrawn_ref/macro.lef; \
	  then echo "test-withdrawn: FAIL, the planted references passed"; exit 1; fi
	@if $(PYTHON) scripts/setup_kit.py --withdrawn $(WITHDRAWN) --out /tmp/varde_withdrawn_test tests/cases/withdrawn_ref/netlist.v; \
	  then echo "test-withdrawn: FAIL, setup_kit took the planted reference"; exit 1; fi
	@$(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN) tests/cases/withdrawn_ref/clean.v >/dev/null
	@echo "test-withdrawn: PASS (both checks fired on the planted case, the clean case passed)"

test-flow-check: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(BUILD)/tests
	$(FLOW_ENV) VARDE_DB=$(CURDIR)/$< VARDE_OUT=$(CURDIR)/$(BUILD)/tests/bad_gp.odb \
	  $(OPENROAD) tests/cases/flow_check_bad/mutate.tcl
	$(FLOW_ENV) VARDE_DB=$(CURDIR)/$(BUILD)/tests/bad_gp.odb VARDE_SDC=tests/cases/flow_check_bad/func.sdc \
	  $(OPENROAD) scripts/flow_check.tcl > $(BUILD)/tests/flow_check_bad.log 2>&1 || true
	@grep -E '^(PASS|FAIL)' $(BUILD)/tests/flow_check_bad.log
	@for item in sdc_func constrained_func macros_legal supplies_connected; do \
	  grep -q "^FAIL $$item" $(BUILD)/tests/flow_check_bad.log || { echo "test-flow-check: FAIL, $$item did not fire"; exit 1; }; done
	@! grep -q '^FLOW CHECK: PASS' $(BUILD)/tests/flow_check_bad.log
	@echo "test-flow-check: PASS (unmatched name, unconstrained port, overlapping macros and open supply each failed)"

test-check-floorplan: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/tests
	$(FLOW_ENV) VARDE_DB=$(CURDIR)/$(RESULTS)/3_place.odb VARDE_OUT=$(CURDIR)/$(BUILD)/tests/bad_place.odb \
	  $(OPENROAD) tests/cases/floorplan_bad/mutate.tcl
	@if $(PYTHON) scripts/check_floorplan.py --db $(BUILD)/tests/bad_place.odb --build $(BUILD) --stage place \
	  > $(BUILD)/tests/check_floorplan_bad.log 2>&1; then \
	  echo "test-check-floorplan: FAIL, the bad database passed"; exit 1; fi
	@grep -E '^(FAIL|ERROR)' $(BUILD)/tests/check_floorplan_bad.log
	@for item in macro_rows pin_sides scan_chains; do \
	  grep -q "^FAIL $$item" $(BUILD)/tests/check_floorplan_bad.log || { echo "test-check-floorplan: FAIL, $$item did not fire"; exit 1; }; done
	@echo "test-check-floorplan: PASS (the check failed on the mutated database)"

# Check TopMetal2 wide-line spacing
check-tm2: $(RESULTS)/3_3_place_gp.odb
	VARDE_CHECK_DB=$(CURDIR)/$< openroad -no_init -no_splash -exit scripts/check_tm2_spacing.tcl

test-tm2: $(RESULTS)/3_3_place_gp.odb
	@if VARDE_CHECK_DB=$(CURDIR)/$< VARDE_CHECK_PLANT=1 openroad -no_init -no_splash -exit scripts/check_tm2_spacing.tcl \
	  > $(LOGS)/check_tm2_planted.log 2>&1; then echo "test-tm2: FAIL, the planted pair passed"; exit 1; fi
	@grep -q 'planted_a' $(LOGS)/check_tm2_planted.log
	@echo "test-tm2: PASS (the planted pair failed the check)"

# Shift every scan chain
ci-scan: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(RESULTS)/3_3_place_gp.odb

# Run sign-off function checks
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

# Run the bench runs beyond the twelve that sign-off takes
sim-extra:
	$(MAKE) --no-print-directory -f tb/sim.mk sim-border_drift sim-merge_rate

# Sign off the routed block
# Make the views first, because the run holds the committed LEF and Liberty to them.
SIGNOFF_STEPS := views signoff-full sim-extra reset-x check-scan check-clocks check-tm2-final check-floorplan check-withdrawn-final \
  check-input-diodes check-antenna-strict
# Run the full sign-off. Its record check compares the run's figures with runs/signoff.csv;
# RECORD=1 renews that row from the run instead, for a release run whose figures moved.
signoff-full: $(FINAL)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(if $(filter 1,$(RECORD)),--record) --out build/signoff/full

# Renew the sign-off record
signoff-record: $(FINAL)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --record $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) --out build/signoff/record

# Apply the release bars, under which nothing may stand open.
signoff-release: $(FINAL)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release

# Check for withdrawn shapes
check-withdrawn-final: $(FINAL)/6_final.gds
	$(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN) $(RESULTS)/1_synth.v $(FINAL)/6_final.def \
	  $(shell sed -n 's/^VARDE_MACRO_LEFS = //p' $(KIT_MK))
	@echo "check-withdrawn-final: PASS"

# Check the input pin diodes
check-input-diodes: $(FINAL)/6_final.odb
	VARDE_CHECK_DB=$(CURDIR)/$< openroad -no_init -no_splash -exit scripts/check_input_diodes.tcl

test-input-diodes: $(FINAL)/6_final.odb
	@mkdir -p $(BUILD)/tests
	VARDE_DB=$(CURDIR)/$< VARDE_OUT=$(CURDIR)/$(BUILD)/tests/bad_diodes.odb openroad -no_init -no_splash -exit \
	  tests/cases/diodes_bad/mutate.tcl | grep '^mutate' | tee $(BUILD)/tests/mutate_diodes.log
	@if VARDE_CHECK_DB=$(CURDIR)/$(BUILD)/tests/bad_diodes.odb openroad -no_init -no_splash -exit scripts/check_input_diodes.tcl \
	  > $(BUILD)/tests/check_input_diodes_bad.log 2>&1; then echo "test-input-diodes: FAIL, the bad database passed"; exit 1; fi
	@grep -E '^FAIL' $(BUILD)/tests/check_input_diodes_bad.log
	@for port in $$(sed -n 's/^mutate: removed the diode of \(.*\), moved the diode of \(.*\) to .*/\1 \2/p' \
	  $(BUILD)/tests/mutate_diodes.log); do \
	  grep -qF "FAIL diode_beside $$port:" $(BUILD)/tests/check_input_diodes_bad.log \
	    || { echo "test-input-diodes: FAIL, the planted fault at $$port was not found"; exit 1; }; done
	@test $$(sed -n 's/^mutate: removed the diode of \(.*\), moved .*/\1/p' $(BUILD)/tests/mutate_diodes.log | wc -l) -eq 1
	@echo "test-input-diodes: PASS (a removed and a moved diode each failed the check)"

# Check antennas strictly
# Count diffusion only where the metals up to each layer join it, so that a macro pin meeting its
# driver only on Metal5 is judged. The kit's deck exempts a net from every ratio once any diffusion
# joins it, even through a higher metal than the one being etched.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_STRICT := $(BUILD)/antenna_strict
define antenna_strict
@mkdir -p $(2)
@rm -f $(2)/antenna.lyrdb
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $(ANTENNA_DECK) > $(2)/strict.drc
@test $$(diff $(ANTENNA_DECK) $(2)/strict.drc | grep -c '^>') -eq 4 \
  || { echo "FAIL antenna_strict: the kit's deck no longer takes the four edits"; exit 1; }
klayout -b -r $(2)/strict.drc -rd input=$(CURDIR)/$(1) -rd topcell=varde_hlr \
  -rd report=$(CURDIR)/$(2)/antenna.lyrdb > $(2)/klayout.log 2>&1 \
  || { tail -5 $(2)/klayout.log; echo "FAIL antenna_strict: klayout stopped"; exit 1; }
endef
check-antenna-strict: $(FINAL)/6_final.gds
	$(call antenna_strict,$<,$(ANTENNA_STRICT))
	$(PYTHON) scripts/check_antenna_strict.py $(ANTENNA_STRICT)/antenna.lyrdb

# Test the strict antenna check
test-antenna-strict:
	@if $(PYTHON) scripts/check_antenna_strict.py tests/cases/antenna_strict/bad.lyrdb; then \
	  echo "test-antenna-strict: FAIL, a marker passed"; exit 1; fi
	@if $(PYTHON) scripts/check_antenna_strict.py tests/cases/antenna_strict/norules.lyrdb; then \
	  echo "test-antenna-strict: FAIL, a report without its rules passed"; exit 1; fi
	@$(PYTHON) scripts/check_antenna_strict.py tests/cases/antenna_strict/clean.lyrdb
	@echo "test-antenna-strict: PASS (the marker and the missing rules failed, the clean report passed)"

# Check routed TopMetal2 spacing
check-tm2-final: $(FINAL)/6_final.odb
	VARDE_CHECK_DB=$(CURDIR)/$< openroad -no_init -no_splash -exit scripts/check_tm2_spacing.tcl

# Run every sign-off step
signoff: $(FINAL)/6_final.gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run every CI step and count the results. A failed step does not stop the rest, but it fails
# the target.
CHECK_STEPS := signoff-function sim-extra reset-x test-reset-x ci ci-scan test-withdrawn test-flow-check check-tm2 test-tm2 signoff-early \
  test-antenna-strict
check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "check: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "check: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(BUILD)/objects $(STAMPS) $(BUILD)/kit

# Include simulation and checks
include tb/sim.mk
include flow/checks.mk
