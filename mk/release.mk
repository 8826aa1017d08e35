# Release checks: line coverage, four-state run, netlist smoke test

RELEASE_DIR  := $(BUILD)/release
RELEASE_JOBS ?= 3

.PHONY: coverage coverage-build four-state netlist-smoke

# three-node torus with line coverage, from the same options as tb-build
COVERAGE_DIR       := $(RELEASE_DIR)/coverage
COVERAGE_VERILATOR  = $(subst -j $(TB_JOBS),-j $(RELEASE_JOBS),$(TB_VERILATOR)) --coverage-line

$(COVERAGE_DIR)/nodes3/Vtb_top: $(TB_TOP_SV) $(TB_CPP) $(TB_HEADERS) $(RTL_FILES) $(SIM_MODELS) \
                                tb/release/coverage_writer.sv tb/release/coverage_writer.cpp
	@echo "coverage: building the three node testbench with line coverage"
	mkdir -p $(COVERAGE_DIR)
	$(COVERAGE_VERILATOR) --Mdir $(COVERAGE_DIR)/nodes3 --top-module tb_top -GNODES=3 \
	  $(SIM_MODELS) $(RTL_FILES) $(TB_SV) tb/top/tb_top.sv tb/release/coverage_writer.sv \
	  $(TB_CPP) $(CURDIR)/tb/release/coverage_writer.cpp \
	  >$(COVERAGE_DIR)/build.log 2>&1 || { tail -40 $(COVERAGE_DIR)/build.log; exit 1; }

coverage-build: $(COVERAGE_DIR)/nodes3/Vtb_top

# run the CI cases, merge, and judge the RTL lines against 90 %
coverage: $(COVERAGE_DIR)/nodes3/Vtb_top
	python3 tb/release/coverage_run.py --binary $< --out-dir $(COVERAGE_DIR)/ci --jobs $(RELEASE_JOBS) \
	  --exclude tb/release/coverage_exclusions.txt --rtl $(RTL_FILES) -- $(sort $(wildcard tests/cases/tb/ci/*.case))

# Four-state run of the whole top level in Icarus. four-state judges the RTL
# as written. four-state-rewritten runs the same testbench on a copy with the
# constructs that Icarus rejects rewritten, then on that copy with the reset
# of the LED heartbeat planted out, which must fail on led_n.
FOUR_STATE_DIR := $(RELEASE_DIR)/four-state
FOUR_STATE_TB  := tb/release/four_state_tb.sv
FOUR_STATE_RUN  = vvp -n $(1) > $(2) 2>&1; status=$$?; grep -E "^four_state: (FAIL|PASS|resets|checking)" $(2) | head -12; \
                  test $$status -eq 0 && grep -q "^four_state: PASSED" $(2)

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state: compiling halo_top and $(FOUR_STATE_TB) with iverilog -g2012"
	@iverilog -g2012 -o $(FOUR_STATE_DIR)/rtl.vvp -s four_state_tb $(SIM_MODELS) $(RTL_FILES) $(FOUR_STATE_TB) \
	  > $(FOUR_STATE_DIR)/rtl-compile.log 2>&1 || { grep -v "sorry: constant selects" $(FOUR_STATE_DIR)/rtl-compile.log; \
	  echo "four-state: Icarus does not compile the RTL, so the check cannot run"; exit 1; }
	@echo "four-state: running"
	@$(call FOUR_STATE_RUN,$(FOUR_STATE_DIR)/rtl.vvp,$(FOUR_STATE_DIR)/rtl.log) || \
	  { echo "four-state: failed, log $(FOUR_STATE_DIR)/rtl.log"; exit 1; }
	@echo "four-state: passed"

four-state-rewritten:
	@rm -rf $(FOUR_STATE_DIR)/rewritten $(FOUR_STATE_DIR)/planted
	@mkdir -p $(FOUR_STATE_DIR)/planted/rtl/top
	python3 tb/release/icarus_rewrite.py --out $(FOUR_STATE_DIR)/rewritten $(SIM_MODELS) $(RTL_FILES)
	@echo "four-state-rewritten: compiling the rewritten copy"
	@cd $(FOUR_STATE_DIR)/rewritten && iverilog -g2012 -o ../rewritten.vvp -s four_state_tb $(SIM_MODELS) \
	  $(RTL_FILES) $(CURDIR)/$(FOUR_STATE_TB) > ../rewritten-compile.log 2>&1 || \
	  { grep -v "sorry: constant selects" ../rewritten-compile.log; exit 1; }
	@echo "four-state-rewritten: running"
	@$(call FOUR_STATE_RUN,$(FOUR_STATE_DIR)/rewritten.vvp,$(FOUR_STATE_DIR)/rewritten.log) || \
	  { echo "four-state-rewritten: failed, log $(FOUR_STATE_DIR)/rewritten.log"; exit 1; }
	@echo "four-state-rewritten: planted fault, the LED heartbeat counter loses its reset"
	sed '/^  always_ff @(posedge ctrl_clk)$$/,/led_n     <= .1;/{/heartbeat <= .0;/d}' \
	  $(FOUR_STATE_DIR)/rewritten/rtl/top/halo_top.sv > $(FOUR_STATE_DIR)/planted/rtl/top/halo_top.sv
	@! cmp -s $(FOUR_STATE_DIR)/rewritten/rtl/top/halo_top.sv $(FOUR_STATE_DIR)/planted/rtl/top/halo_top.sv
	@cd $(FOUR_STATE_DIR)/rewritten && iverilog -g2012 -o ../planted.vvp -s four_state_tb \
	  $(filter-out rtl/top/halo_top.sv,$(SIM_MODELS) $(RTL_FILES)) ../planted/rtl/top/halo_top.sv \
	  $(CURDIR)/$(FOUR_STATE_TB) > ../planted-compile.log 2>&1 || { grep -v "sorry: constant selects" ../planted-compile.log; exit 1; }
	@if $(call FOUR_STATE_RUN,$(FOUR_STATE_DIR)/planted.vvp,$(FOUR_STATE_DIR)/planted.log); then \
	  echo "four-state-rewritten: the planted fault was not caught"; exit 1; fi
	@grep -q "^four_state: FAIL .* led_n is" $(FOUR_STATE_DIR)/planted.log || \
	  { echo "four-state-rewritten: the planted fault failed without flagging led_n"; exit 1; }
	@echo "four-state-rewritten: passed, and the planted fault was caught"

TEST_TARGETS += four-state-rewritten
