# Top-level simulation

SIM_BUILD   := build/tb
SIM_SEED    ?= 1
SIM_PERIOD  ?= 8.51
SIM_TESTS   := workload backtoback backpressure labels511 merges statistics border framing apb \
               reset_core reset_apb reset_min border_drift merge_rate
SIM_DEPTH   ?= 8
SIM_DEPTHS  := 4 8 16
SIM_SEEDS   := 1 2 3
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS  := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
               tb/cells/sg13g2_slgcp_1.v
SIM_RTL     := $(sort $(wildcard rtl/*.sv))
SIM_BENCH   := tb/hlr_model.sv tb/hlr_frames.sv tb/hlr_bus_if.sv tb/hlr_bench.sv tb/varde_hlr_tb.sv
SIM_FLAGS   := --binary --timing -DFUNCTIONAL --top-module varde_hlr_tb -Wno-fatal -Wno-lint -Wno-style \
               --x-assign unique --x-initial unique -j 4

.PHONY: sim sim-build sim-depths sim-matrix reset-x test-reset-x $(addprefix sim-,$(SIM_TESTS)) $(addprefix sim-depth-,$(SIM_DEPTHS))

# Build one bench per depth
$(SIM_BUILD)/depth%/Vvarde_hlr_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) tb/sim.mk
	@mkdir -p $(SIM_BUILD)/depth$*
	@echo "sim: building the bench, merge queue depth $*"
	verilator $(SIM_FLAGS) -DHLR_MERGE_QUEUE_DEPTH=$* -Mdir $(SIM_BUILD)/depth$* -o Vvarde_hlr_tb \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_BUILD)/depth$*/build.log 2>&1 || \
	  { tail -40 $(SIM_BUILD)/depth$*/build.log; exit 1; }

sim-build: $(SIM_BUILD)/depth$(SIM_DEPTH)/Vvarde_hlr_tb

# Run and judge one test
# A pass needs a zero exit, no failure or simulator error in the log, and BENCH PASS as the last line
# before the simulator's closing report, whose lines begin with a dash.
define sim_run
	@echo "sim: $(1) at depth $(2), seed $(SIM_SEED)"
	@log=$(SIM_BUILD)/$(1)_d$(2)_s$(SIM_SEED).log; start=$$(date +%s.%N); \
	$(SIM_BUILD)/depth$(2)/Vvarde_hlr_tb +test=$(1) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) \
	  > $$log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	grep -E '^(FIGURE|ERROR)' $$log | head -20; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	  echo "sim: $(1) at depth $(2), seed $(SIM_SEED) PASS in $$(echo "$$end - $$start" | bc -l | sed 's/^\./0./') s"; \
	else \
	  echo "sim: $(1) at depth $(2), seed $(SIM_SEED) FAIL (exit $$status), see $$log"; exit 1; \
	fi
endef

$(addprefix sim-,$(SIM_TESTS)): sim-%: $(SIM_BUILD)/depth$(SIM_DEPTH)/Vvarde_hlr_tb
	$(call sim_run,$*,$(SIM_DEPTH))

# Run every test, then summarize
sim: $(SIM_BUILD)/depth$(SIM_DEPTH)/Vvarde_hlr_tb
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-$$test; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run backtoback at every depth
$(addprefix sim-depth-,$(SIM_DEPTHS)): sim-depth-%: $(SIM_BUILD)/depth%/Vvarde_hlr_tb
	$(call sim_run,backtoback,$*)

sim-depths: $(addprefix sim-depth-,$(SIM_DEPTHS))

# Run every depth and seed
sim-matrix: $(foreach depth,$(SIM_DEPTHS),$(SIM_BUILD)/depth$(depth)/Vvarde_hlr_tb)
	@passed=0; failed=0; \
	for depth in $(SIM_DEPTHS); do for seed in $(SIM_SEEDS); do for test in $(SIM_TESTS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SIM_SEED=$$seed sim-run-$$test-$$depth; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; done; done; \
	echo "sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run one test at one depth as sim-run-TEST-DEPTH, on a bench that is already built.
sim-run-%:
	$(call sim_run,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)))

# Check reset values in Icarus
reset-x:
	tb/reset_x.sh $(SIM_BUILD)/reset_x

# Test the check itself
test-reset-x:
	@if RESET_X_PLANT=1 tb/reset_x.sh $(SIM_BUILD)/reset_x_planted; then \
	  echo "test-reset-x: FAIL, the planted unknown passed"; exit 1; fi
	@grep -q 'irq' $(SIM_BUILD)/reset_x_planted/run.log || { echo "test-reset-x: FAIL, irq was not reported"; exit 1; }
	@echo "test-reset-x: PASS (the planted unknown irq failed the check)"
