# Release checks: line coverage, four-state run, netlist smoke test

RELEASE_DIR  := $(BUILD)/release
RELEASE_JOBS ?= 3

# This fragment is read before rtl.mk, tb.mk and top.mk, so prerequisites
# name their files by pattern and recipes defer the other fragments' lists.
RELEASE_RTL_DEPS := $(wildcard rtl/*.sv rtl/*/*.sv sim/ecp5/*.v)
RELEASE_TB_DEPS  := $(wildcard tb/top/* model/*.cpp model/*.hpp)

.PHONY: coverage coverage-build four-state netlist-smoke

# three-node torus with line coverage, from the same options as tb-build
COVERAGE_DIR       := $(RELEASE_DIR)/coverage
COVERAGE_VERILATOR  = $(subst -j $(TB_JOBS),-j $(RELEASE_JOBS),$(TB_VERILATOR)) --coverage-line

$(COVERAGE_DIR)/nodes3/Vtb_top: $(RELEASE_RTL_DEPS) $(RELEASE_TB_DEPS) tb/release/coverage_writer.sv \
                                tb/release/coverage_writer.cpp
	@echo "coverage: building the three node testbench with line coverage"
	mkdir -p $(COVERAGE_DIR)
	$(COVERAGE_VERILATOR) --Mdir $(COVERAGE_DIR)/nodes3 --top-module tb_top -GNODES=3 \
	  $(SIM_MODELS) $(RTL_FILES) $(TB_SV) tb/top/tb_top.sv tb/release/coverage_writer.sv \
	  $(TB_CPP) $(CURDIR)/tb/release/coverage_writer.cpp \
	  >$(COVERAGE_DIR)/build.log 2>&1 || { tail -40 $(COVERAGE_DIR)/build.log; exit 1; }

coverage-build: $(COVERAGE_DIR)/nodes3/Vtb_top

# Unit testbenches rebuilt with line coverage, from the sources and run
# arguments that their own fragments give: bench name, top module, sources
# and options, run arguments
# Keep each C++ function whole, because Verilator 5.046 with line coverage
# splits a fork of the host port bench away from its sync variable and the
# C++ does not compile.
COVERAGE_UNIT_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                       -Wno-PINCONNECTEMPTY -CFLAGS -O1 --coverage-line --output-split-cfuncs 0
COVERAGE_UNITS :=

define unit_coverage
COVERAGE_UNITS += $(COVERAGE_DIR)/units/$(1).dat
$(COVERAGE_DIR)/units/$(1).dat: $(RELEASE_RTL_DEPS) $(wildcard tb/unit/*/*)
	@mkdir -p $(COVERAGE_DIR)/units
	@echo "coverage: building $(1) with line coverage"
	@verilator $(COVERAGE_UNIT_FLAGS) -j $(RELEASE_JOBS) --top-module $(2) -Mdir $(COVERAGE_DIR)/units/$(1) -o sim \
	  $(3) >$(COVERAGE_DIR)/units/$(1).build.log 2>&1 || { tail -20 $(COVERAGE_DIR)/units/$(1).build.log; exit 1; }
	@echo "coverage: running $(1)"
	@rm -f $$@
	@$(COVERAGE_DIR)/units/$(1)/sim $(4) +verilator+coverage+file+$$@ >$(COVERAGE_DIR)/units/$(1).log 2>&1 || \
	  { tail -20 $(COVERAGE_DIR)/units/$(1).log; echo "coverage: $(1) failed"; exit 1; }
	@test -f $$@ || { echo "coverage: $(1) wrote no coverage file"; exit 1; }
endef

CORE_BENCH_SOURCES = rtl/halo_pkg.sv $$(CORE_LIB) $$($(1)_SOURCES) tb/unit/core/$(1).sv
$(foreach bench,tb_async_fifo tb_pulse_sync tb_receive_buffer tb_output_port tb_cbus tb_snapshot_unit,\
  $(eval $(call unit_coverage,$(bench),$(bench),$(call CORE_BENCH_SOURCES,$(bench)))))
$(eval $(call unit_coverage,tb_home_store,tb_home_store,$$(tb_home_store_PARAMS) $(call CORE_BENCH_SOURCES,tb_home_store)))
$(eval $(call unit_coverage,tb_host,tb_host,$$(HOST_MODELS) $$(HOST_RTL) $$(HOST_TB)))
$(eval $(call unit_coverage,tb_registers,tb_registers,$$(CTRL_LIB) $$(CTRL_REGISTER_FILES) tb/unit/ctrl/tb_registers.sv))
$(eval $(call unit_coverage,tb_supervisor,tb_supervisor,-Wno-INITIALDLY -Wno-IMPLICITSTATIC $$(SUPERVISOR_FILES) \
  rtl/ctrl/supervisor.sv tb/unit/ctrl/tb_supervisor.sv))
$(eval $(call unit_coverage,tb_link,tb_link,$$(LINK_MODELS) $$(LINK_RAM) $$(LINK_RTL) $$(LINK_TB),+verilator+seed+1 +skew_seed=1))

# Run the CI cases, merge them with the unit testbenches, and judge the RTL
# lines that the top-level testbench alone reaches against 90 %. The
# 2 x 2 x 2 cases need the eight-node build and are left out.
# COVERAGE_OPTIONS=--reuse keeps the case results of an earlier run.
COVERAGE_OPTIONS ?=

coverage: $(COVERAGE_DIR)/nodes3/Vtb_top $(COVERAGE_UNITS)
	python3 tb/release/coverage_run.py --binary $< --out-dir $(COVERAGE_DIR)/ci --jobs $(RELEASE_JOBS) $(COVERAGE_OPTIONS) \
	  --exclude tb/release/coverage_exclusions.txt --extra $(COVERAGE_UNITS) --rtl $(RTL_FILES) \
	  -- $(filter-out %_2x2x2.case,$(sort $(wildcard tests/cases/tb/ci/*.case)))

# Four-state run of the whole top level in Icarus, then the same run with
# the reset of the LED heartbeat planted out, which must fail on led_n
FOUR_STATE_DIR := $(RELEASE_DIR)/four-state
FOUR_STATE_TB  := tb/release/four_state_tb.sv
FOUR_STATE_RUN  = vvp -n $(1) > $(2) 2>&1; status=$$?; grep -E "^four_state: (FAIL|PASS|resets|checking)" $(2) | head -12; \
                  test $$status -eq 0 && grep -q "^four_state: PASSED" $(2)

four-state:
	@rm -rf $(FOUR_STATE_DIR)/planted
	@mkdir -p $(FOUR_STATE_DIR)/planted
	@echo "four-state: compiling halo_top and $(FOUR_STATE_TB) with iverilog -g2012"
	@iverilog -g2012 -o $(FOUR_STATE_DIR)/rtl.vvp -s four_state_tb $(SIM_MODELS) $(RTL_FILES) $(FOUR_STATE_TB) \
	  > $(FOUR_STATE_DIR)/rtl-compile.log 2>&1 || { grep -v "sorry: constant selects" $(FOUR_STATE_DIR)/rtl-compile.log; \
	  echo "four-state: Icarus does not compile the RTL, so the check cannot run"; exit 1; }
	@echo "four-state: running"
	@$(call FOUR_STATE_RUN,$(FOUR_STATE_DIR)/rtl.vvp,$(FOUR_STATE_DIR)/rtl.log) || \
	  { echo "four-state: failed, log $(FOUR_STATE_DIR)/rtl.log"; exit 1; }
	@echo "four-state: planted fault, the LED heartbeat counter loses its reset"
	sed '/^  always_ff @(posedge ctrl_clk)$$/,/led_n     <= .1;/{/heartbeat <= .0;/d}' \
	  rtl/top/halo_top.sv > $(FOUR_STATE_DIR)/planted/halo_top.sv
	@! cmp -s rtl/top/halo_top.sv $(FOUR_STATE_DIR)/planted/halo_top.sv
	@iverilog -g2012 -o $(FOUR_STATE_DIR)/planted.vvp -s four_state_tb \
	  $(filter-out rtl/top/halo_top.sv,$(SIM_MODELS) $(RTL_FILES)) $(FOUR_STATE_DIR)/planted/halo_top.sv \
	  $(FOUR_STATE_TB) > $(FOUR_STATE_DIR)/planted-compile.log 2>&1 || \
	  { grep -v "sorry: constant selects" $(FOUR_STATE_DIR)/planted-compile.log; exit 1; }
	@if $(call FOUR_STATE_RUN,$(FOUR_STATE_DIR)/planted.vvp,$(FOUR_STATE_DIR)/planted.log); then \
	  echo "four-state: the planted fault was not caught"; exit 1; fi
	@grep -q "^four_state: FAIL .* led_n is" $(FOUR_STATE_DIR)/planted.log || \
	  { echo "four-state: the planted fault failed without flagging led_n"; exit 1; }
	@echo "four-state: passed, and the planted fault was caught"

TEST_TARGETS += four-state

# Synthesize with the flow's own script, write the netlist as Verilog, and
# run one looped-back case of the torus testbench on it. The ECP5 cell models
# and the generic tristate buffer come from the installed yosys, and the
# project's models fill in the clock and I/O primitives that yosys leaves as
# black boxes. The DP16KD of cells_sim.v drives no output, so a written model
# is read first, and Verilator keeps the first of two modules of one name.
NETLIST_DIR    := $(RELEASE_DIR)/netlist-smoke
NETLIST_CASE   ?= tests/cases/release/netlist_smoke.case
YOSYS_SHARE     = $(shell yosys-config --datdir)
YOSYS_ECP5      = $(YOSYS_SHARE)/ecp5
NETLIST_MODELS  = $(filter-out sim/ecp5/IFS1P3BX.v,$(SIM_MODELS))

# The netlist gives about 400 MB of C++, which takes hours at -Os in one
# group. Each file is compiled on its own without optimization instead.
NETLIST_VERILATOR = $(subst -j $(TB_JOBS),-j $(RELEASE_JOBS),$(TB_VERILATOR)) -Wno-MULTIDRIVEN \
                    --output-groups 0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

$(NETLIST_DIR)/synth/halo_top.json: $(RELEASE_RTL_DEPS) flow/synth.sh flow/common.sh
	flow/synth.sh $(NETLIST_DIR)/synth $(RTL_FILES)

$(NETLIST_DIR)/halo_top_netlist.v: $(NETLIST_DIR)/synth/halo_top.json
	@echo "netlist-smoke: writing the netlist as Verilog"
	yosys -q -p "read_json $<" -p "write_verilog -noattr $@"

$(NETLIST_DIR)/MULT18X18D.v: tb/release/mult_model.py
	@mkdir -p $(@D)
	python3 $< $@

$(NETLIST_DIR)/DP16KD.v: tb/release/bram_model.py
	@mkdir -p $(@D)
	python3 $< $@

$(NETLIST_DIR)/obj/Vtb_top: $(NETLIST_DIR)/halo_top_netlist.v $(NETLIST_DIR)/MULT18X18D.v $(NETLIST_DIR)/DP16KD.v \
                            $(RELEASE_TB_DEPS) \
                            tb/release/netlist_top.sv
	@test -f $(YOSYS_ECP5)/cells_sim.v -a -f $(YOSYS_SHARE)/simcells.v || \
	  { echo "netlist-smoke: no cells_sim.v or simcells.v under $(YOSYS_SHARE)"; exit 1; }
	@echo "netlist-smoke: building the one node testbench on the netlist"
	$(NETLIST_VERILATOR) --Mdir $(NETLIST_DIR)/obj --top-module netlist_top -GNODES=1 \
	  -I$(YOSYS_ECP5) $(NETLIST_DIR)/DP16KD.v $(YOSYS_ECP5)/cells_sim.v $(YOSYS_SHARE)/simcells.v \
	  $(NETLIST_MODELS) $(NETLIST_DIR)/MULT18X18D.v \
	  $(NETLIST_DIR)/halo_top_netlist.v $(TB_SV) tb/release/netlist_top.sv $(TB_CPP) \
	  >$(NETLIST_DIR)/build.log 2>&1 || { tail -40 $(NETLIST_DIR)/build.log; exit 1; }

netlist-smoke: $(NETLIST_DIR)/obj/Vtb_top
	$(TB_RUN) --binary $< --log-dir $(NETLIST_DIR)/logs --timeout 7200 $(NETLIST_CASE)

# Check the DP16KD model against the RTL memories that synth_ecp5 maps onto
# it, then once more with the empty DP16KD of cells_sim.v read first, which
# must fail
BRAM_CHECK_DIR := $(RELEASE_DIR)/bram-check
BRAM_CHECK_BUILD = verilator --binary --timing -j $(RELEASE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   --top-module bram_check_tb -I$(YOSYS_ECP5) -o sim

.PHONY: bram-model-check
bram-model-check: $(NETLIST_DIR)/DP16KD.v
	@mkdir -p $(BRAM_CHECK_DIR)
	@echo "bram-model-check: synthesizing the check memories"
	yosys -q -p "read_verilog tb/release/bram_check_rams.v" -p "synth_ecp5 -top bram_check_rams" \
	  -p "rename bram_check_rams bram_check_netlist" -p "write_verilog -noattr $(BRAM_CHECK_DIR)/netlist.v"
	@test "$$(grep -c '^  DP16KD' $(BRAM_CHECK_DIR)/netlist.v)" -eq 4 || \
	  { echo "bram-model-check: expected four DP16KD in the netlist"; exit 1; }
	@echo "bram-model-check: the written model"
	@$(BRAM_CHECK_BUILD) -Mdir $(BRAM_CHECK_DIR)/model $(NETLIST_DIR)/DP16KD.v $(YOSYS_ECP5)/cells_sim.v \
	  tb/release/bram_check_rams.v $(BRAM_CHECK_DIR)/netlist.v tb/release/bram_check_tb.sv \
	  > $(BRAM_CHECK_DIR)/model.build.log 2>&1 || { tail -20 $(BRAM_CHECK_DIR)/model.build.log; exit 1; }
	@$(BRAM_CHECK_DIR)/model/sim > $(BRAM_CHECK_DIR)/model.log 2>&1; grep "^bram_check" $(BRAM_CHECK_DIR)/model.log
	@grep -q "^bram_check: PASSED" $(BRAM_CHECK_DIR)/model.log
	@echo "bram-model-check: planted fault, the empty DP16KD of cells_sim.v"
	@$(BRAM_CHECK_BUILD) -Mdir $(BRAM_CHECK_DIR)/empty $(YOSYS_ECP5)/cells_sim.v $(NETLIST_DIR)/DP16KD.v \
	  tb/release/bram_check_rams.v $(BRAM_CHECK_DIR)/netlist.v tb/release/bram_check_tb.sv \
	  > $(BRAM_CHECK_DIR)/empty.build.log 2>&1 || { tail -20 $(BRAM_CHECK_DIR)/empty.build.log; exit 1; }
	@$(BRAM_CHECK_DIR)/empty/sim > $(BRAM_CHECK_DIR)/empty.log 2>&1; grep "^bram_check" $(BRAM_CHECK_DIR)/empty.log | tail -2
	@if grep -q "^bram_check: PASSED" $(BRAM_CHECK_DIR)/empty.log; then \
	  echo "bram-model-check: the empty model was not caught"; exit 1; fi
	@grep -q "^bram_check: FAILED" $(BRAM_CHECK_DIR)/empty.log
	@echo "bram-model-check: passed, and the empty model was caught"

TEST_TARGETS += bram-model-check
