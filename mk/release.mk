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
