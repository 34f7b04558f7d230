# Scan shift and clock tree checks

# Default to the latest database
SCAN_DB     ?= $(lastword $(wildcard $(addprefix $(RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb) $(FINAL)/6_final.odb))
SCAN_REPORT ?= $(REPORTS)/scan_chains.txt
SCAN_SEED   ?= 1
SCAN_OUT     = build/scan/$(basename $(notdir $(SCAN_DB)))
SCAN_TEST   := build/scan/test
CLOCK_DB    ?= $(lastword $(wildcard $(addprefix $(RESULTS)/,4_cts.odb 5_route.odb 6_final.odb) $(FINAL)/6_final.odb))
CLOCK_SDC   ?= constraints/varde_hlr_func.sdc
CLOCK_OUT    = build/clocks/$(basename $(notdir $(CLOCK_DB)))
CLOCK_TEST  := build/clocks/test
CLOCK_TRIAL := build/clock_trial

.PHONY: check-scan test-scan check-clocks test-clocks clock-trial

# Check the scan shift
check-scan:
	@test -n "$(SCAN_DB)" || { echo "check-scan: FAIL, no placed or later database in $(RESULTS) (give SCAN_DB)"; exit 1; }
	$(PYTHON) scripts/scan_shift.py --db $(SCAN_DB) --report $(SCAN_REPORT) --seed $(SCAN_SEED) --out $(SCAN_OUT)

# Expect a log line
define expect_line
grep -qE '$(3)' $(2) || { echo "$(1): FAIL, $(2) has no line '$(3)'"; exit 1; }
endef

# Test on planted chain faults
test-scan:
	@test -n "$(SCAN_DB)" || { echo "test-scan: FAIL, no database to plant faults in (give SCAN_DB)"; exit 1; }
	@mkdir -p $(SCAN_TEST)
	@echo "test-scan: clean netlist of $(SCAN_DB)"
	@$(PYTHON) scripts/scan_shift.py --db $(SCAN_DB) --report $(SCAN_REPORT) --out $(SCAN_TEST)/clean \
	  > $(SCAN_TEST)/clean.log 2>&1 || { tail -n 20 $(SCAN_TEST)/clean.log; echo "test-scan: FAIL, the clean netlist failed"; exit 1; }
	@for fault in cut swap hold; do \
	  echo "test-scan: planting a $$fault"; \
	  $(PYTHON) tests/cases/scan_bad/plant.py --netlist $(SCAN_TEST)/clean/netlist.v --cells $(SCAN_TEST)/clean/cells.v \
	    --fault $$fault --out $(SCAN_TEST)/$$fault.v; \
	  if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_TEST)/$$fault.v --report $(SCAN_REPORT) --out $(SCAN_TEST)/$$fault \
	    > $(SCAN_TEST)/$$fault.log 2>&1; then echo "test-scan: FAIL, the $$fault passed"; exit 1; fi; \
	  grep -E '^FAIL' $(SCAN_TEST)/$$fault.log; \
	done
	@$(call expect_line,test-scan,$(SCAN_TEST)/cut.log,^FAIL chain 3: the chain stops after)
	@$(call expect_line,test-scan,$(SCAN_TEST)/cut.log,^FAIL chain 3: [0-9]+ of [0-9]+ bits at scan_out differ)
	@$(call expect_line,test-scan,$(SCAN_TEST)/swap.log,^FAIL chain 1: scan_in\[1\] reaches scan_out\[2\])
	@$(call expect_line,test-scan,$(SCAN_TEST)/swap.log,^FAIL chain 2: [0-9]+ of [0-9]+ bits at scan_out differ)
	@$(call expect_line,test-scan,$(SCAN_TEST)/hold.log,^FAIL chain 5: [0-9]+ of [0-9]+ bits at scan_out differ)
# Expect only the simulation to catch the held flop, because it keeps the chain's structure.
	@test $$(grep -c '^FAIL' $(SCAN_TEST)/hold.log) -eq 1 || { echo "test-scan: FAIL, the trace saw the held flop"; exit 1; }
	@echo "test-scan: running without the chain report"
	@if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_TEST)/clean/netlist.v --report $(SCAN_TEST)/absent.txt \
	  --out $(SCAN_TEST)/no_report > $(SCAN_TEST)/no_report.log 2>&1; then echo "test-scan: FAIL, it passed without a report"; exit 1; fi
	@$(call expect_line,test-scan,$(SCAN_TEST)/no_report.log,^FAIL no scan chain report)
	@echo "test-scan: PASS (the clean netlist passed; a cut, a swap across chains, a flop held out of shift and a missing report failed)"

# Run one measurement session
define clock_session
$(FLOW_ENV) VARDE_DB=$(1) VARDE_CORNER=$(2) VARDE_OUT=$(CURDIR)/$(3).txt VARDE_SDC=$(4) \
  $(OPENROAD) scripts/clock_measure.tcl > $(3).log 2>&1
endef

# Measure the tree per corner
check-clocks:
	@test -n "$(CLOCK_DB)" || { echo "check-clocks: FAIL, no 4_cts.odb, 5_route.odb or 6_final.odb in $(RESULTS) (give CLOCK_DB, or make clock-trial)"; exit 1; }
	@mkdir -p $(CLOCK_OUT)
	@failed=0; \
	for corner in slow fast; do \
	  echo "check-clocks: $$corner corner of $(CLOCK_DB)"; \
	  $(call clock_session,$(CLOCK_DB),$$corner,$(CLOCK_OUT)/clock_$$corner,$(CLOCK_SDC)) || failed=1; \
	  grep -E '^(PASS|FAIL|CLOCK MEASURE|Error|\[ERROR)' $(CLOCK_OUT)/clock_$$corner.log || true; \
	  grep -q "^CLOCK MEASURE $$corner: PASS" $(CLOCK_OUT)/clock_$$corner.log || failed=1; \
	done; \
	cat $(CLOCK_OUT)/clock_slow.txt $(CLOCK_OUT)/clock_fast.txt > $(CLOCK_OUT)/clock_measure.txt || failed=1; \
	echo "check-clocks: report $(CLOCK_OUT)/clock_measure.txt"; \
	if [ $$failed -ne 0 ]; then echo "check-clocks: FAIL"; exit 1; fi; \
	echo "check-clocks: PASS"

# Test on planted clock faults
test-clocks:
	@test -n "$(CLOCK_DB)" || { echo "test-clocks: FAIL, no clock tree database (give CLOCK_DB, or make clock-trial)"; exit 1; }
	@test -f $(RESULTS)/3_place.odb || { echo "test-clocks: FAIL, no $(RESULTS)/3_place.odb for the case without a tree"; exit 1; }
	@mkdir -p $(CLOCK_TEST)
	@echo "test-clocks: clean tree of $(CLOCK_DB), slow corner"
	@$(call clock_session,$(CLOCK_DB),slow,$(CLOCK_TEST)/clean,$(CLOCK_SDC)) || true
	@grep -q '^CLOCK MEASURE slow: ' $(CLOCK_TEST)/clean.log || \
	  { tail -n 20 $(CLOCK_TEST)/clean.log; echo "test-clocks: FAIL, the clean measurement did not finish"; exit 1; }
	@for item in tree_clk slew_clk slew_pclk lead_u_st0.u_macro; do \
	  grep -q "^PASS $$item " $(CLOCK_TEST)/clean.log || \
	    { echo "test-clocks: FAIL, $$item fails on the clean tree, so no planted fault can show in it"; exit 1; }; \
	done
	@echo "test-clocks: the placed database, which has no tree"
	@if $(call clock_session,$(RESULTS)/3_place.odb,slow,$(CLOCK_TEST)/no_tree,$(CLOCK_SDC)); then \
	  echo "test-clocks: FAIL, the placed database passed"; exit 1; fi
	@grep -E '^FAIL (tree|slew)' $(CLOCK_TEST)/no_tree.log | cut -c 1-220
	@$(call expect_line,test-clocks,$(CLOCK_TEST)/no_tree.log,^FAIL tree_clk )
	@echo "test-clocks: a clock-path slew limit that no tree meets"
	@if $(call clock_session,$(CLOCK_DB),slow,$(CLOCK_TEST)/tight_slew,tests/cases/clock_bad/tight_slew.sdc); then \
	  echo "test-clocks: FAIL, the tight limit passed"; exit 1; fi
	@grep -E '^FAIL (tree|slew)' $(CLOCK_TEST)/tight_slew.log | cut -c 1-220
	@$(call expect_line,test-clocks,$(CLOCK_TEST)/tight_slew.log,^FAIL slew_clk .*clock-path limit of 0.01)
	@$(call expect_line,test-clocks,$(CLOCK_TEST)/tight_slew.log,^FAIL slew_pclk .*clock-path limit of 0.01)
	@echo "test-clocks: a slow buffer ahead of u_st0's macro"
	@VARDE_DB=$(CLOCK_DB) VARDE_OUT=$(CURDIR)/$(CLOCK_TEST)/slow_buffer.odb $(OPENROAD) tests/cases/clock_bad/slow_buffer.tcl \
	  2>&1 | grep -E '^slow buffer|Error'
	@if $(call clock_session,$(CLOCK_TEST)/slow_buffer.odb,slow,$(CLOCK_TEST)/slow_buffer,$(CLOCK_SDC)); then \
	  echo "test-clocks: FAIL, the slow buffer passed"; exit 1; fi
	@grep -E '^FAIL (tree|slew|lead)' $(CLOCK_TEST)/slow_buffer.log | cut -c 1-220
	@$(call expect_line,test-clocks,$(CLOCK_TEST)/slow_buffer.log,^FAIL lead_u_st0.u_macro )
	@echo "test-clocks: PASS (no tree, a tight clock-path limit and a slow buffer each failed an item that the clean tree passed)"

# Build a trial tree
clock-trial:
	@test -f $(RESULTS)/3_place.odb || { echo "clock-trial: FAIL, no $(RESULTS)/3_place.odb"; exit 1; }
	@mkdir -p $(CLOCK_TRIAL)
	cp $(RESULTS)/3_place.odb $(CLOCK_TRIAL)/3_place.odb
	$(FLOW_ENV) VARDE_DB=$(CURDIR)/$(CLOCK_TRIAL)/3_place.odb VARDE_OUT=$(CURDIR)/$(CLOCK_TRIAL)/4_cts_trial.odb \
	  $(OPENROAD) scripts/clock_measure_trial.tcl > $(CLOCK_TRIAL)/trial.log 2>&1 || \
	  { tail -n 20 $(CLOCK_TRIAL)/trial.log; echo "clock-trial: FAIL"; exit 1; }
	@grep -E '^clock trial' $(CLOCK_TRIAL)/trial.log
	@echo "clock-trial: make check-clocks CLOCK_DB=$(CLOCK_TRIAL)/4_cts_trial.odb"
