# Torus link port: unit testbench, planted fault and out-of-context timing

LINK_BUILD  := $(BUILD)/link-s2
LINK_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1
LINK_MODELS := sim/ecp5/IDDRX2F.v sim/ecp5/ODDRX2F.v sim/ecp5/DELAYF.v \
               sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v
LINK_RAM    := sim/ecp5/PDPW16KD.v
LINK_RTL    := rtl/halo_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/link/*.sv))
LINK_TB     := tb/unit/link/pair_channel.sv tb/unit/link/tb_link.sv
LINK_RUNS   := 1 2 3
LINK_SCENARIOS := $(sort $(wildcard tests/cases/protocol/link_*.txt))

.PHONY: link-test link-models link-fault link-stat-fault ooc-link link-controls

# ECP5 models alone, in Icarus and in Verilator
link-models:
	@mkdir -p $(LINK_BUILD)
	@echo "link-models: Icarus loopback"
	@iverilog -g2012 -o $(LINK_BUILD)/models.vvp tb/unit/link/ecp5_models_tb.sv $(LINK_MODELS)
	@vvp -n $(LINK_BUILD)/models.vvp | tee $(LINK_BUILD)/models_icarus.log | grep -v finish
	@grep -q "ecp5 models: PASS" $(LINK_BUILD)/models_icarus.log
	@echo "link-models: Verilator loopback"
	@verilator $(LINK_VFLAGS) --top-module ecp5_models_tb -Mdir $(LINK_BUILD)/models -o sim \
	  tb/unit/link/ecp5_models_tb.sv $(LINK_MODELS) >$(LINK_BUILD)/models.build.log 2>&1 \
	  || { tail -20 $(LINK_BUILD)/models.build.log; exit 1; }
	@$(LINK_BUILD)/models/sim | tee $(LINK_BUILD)/models_verilator.log | grep "ecp5 models"
	@grep -q "ecp5 models: PASS" $(LINK_BUILD)/models_verilator.log
	@echo "link-models: replay RAM model (Icarus, Verilator)"
	@iverilog -g2012 -o $(LINK_BUILD)/ram.vvp tb/unit/link/pdpw16kd_tb.sv $(LINK_RAM)
	@vvp -n $(LINK_BUILD)/ram.vvp | tee $(LINK_BUILD)/ram_icarus.log | grep "pdpw16kd model"
	@grep -q "pdpw16kd model: PASS" $(LINK_BUILD)/ram_icarus.log
	@verilator $(LINK_VFLAGS) --top-module pdpw16kd_tb -Mdir $(LINK_BUILD)/ram -o sim \
	  tb/unit/link/pdpw16kd_tb.sv $(LINK_RAM) >$(LINK_BUILD)/ram.build.log 2>&1 \
	  || { tail -20 $(LINK_BUILD)/ram.build.log; exit 1; }
	@$(LINK_BUILD)/ram/sim | tee $(LINK_BUILD)/ram_verilator.log | grep "pdpw16kd model"
	@grep -q "pdpw16kd model: PASS" $(LINK_BUILD)/ram_verilator.log
	@echo "link-models: the RAM model must refuse REGMODE NOREG"
	@iverilog -g2012 -DPLANT_NOREG -o $(LINK_BUILD)/ram_noreg.vvp tb/unit/link/pdpw16kd_tb.sv $(LINK_RAM)
	@vvp -n $(LINK_BUILD)/ram_noreg.vvp >$(LINK_BUILD)/ram_noreg.log 2>&1; \
	  if grep -q "only REGMODE OUTREG is modelled" $(LINK_BUILD)/ram_noreg.log \
	     && ! grep -q "pdpw16kd model: PASS" $(LINK_BUILD)/ram_noreg.log; then \
	    echo "link-models: NOREG refused"; \
	  else echo "link-models: the RAM model accepted NOREG"; exit 1; fi

# Two ports back to back, three runs with their own pair skews and seeds
link-test: link-models
	@test -n "$(LINK_SCENARIOS)" || { echo "link-test: no protocol scenarios in tests/cases/protocol"; exit 1; }
	@echo "link-test: elaborating link_port as synthesis reads it"
	@mkdir -p $(LINK_BUILD)
	@yosys -q -l $(LINK_BUILD)/elaborate.log \
	  -p "read_slang --top link_port --empty-blackboxes $$(yosys-config --datdir)/ecp5/cells_bb.v $(LINK_RTL)" \
	  -p "hierarchy -check -top link_port" >/dev/null \
	  || { grep -E "error|ERROR" $(LINK_BUILD)/elaborate.log; exit 1; }
	@echo "link-test: four-state run of one port looped back (Icarus)"
	@rm -f $(LINK_BUILD)/xcheck.vvp && iverilog -g2012 -o $(LINK_BUILD)/xcheck.vvp -s tb_link_xcheck $(LINK_MODELS) $(LINK_RAM) $(LINK_RTL) \
	  tb/unit/link/tb_link_xcheck.sv 2>&1 | grep -v "sorry: constant selects" || true
	@test -f $(LINK_BUILD)/xcheck.vvp
	@vvp -n $(LINK_BUILD)/xcheck.vvp | tee $(LINK_BUILD)/xcheck.log | grep "^tb_link_xcheck"
	@grep -q "tb_link_xcheck: PASS" $(LINK_BUILD)/xcheck.log
	@echo "link-test: building the port pair testbench"
	@verilator $(LINK_VFLAGS) --top-module tb_link -Mdir $(LINK_BUILD)/tb -o sim \
	  $(LINK_MODELS) $(LINK_RAM) $(LINK_RTL) $(LINK_TB) >$(LINK_BUILD)/tb.build.log 2>&1 \
	  || { tail -20 $(LINK_BUILD)/tb.build.log; exit 1; }
	@for run in $(LINK_RUNS); do \
	  echo "link-test: run $$run"; \
	  $(LINK_BUILD)/tb/sim +verilator+seed+$$run +skew_seed=$$run >$(LINK_BUILD)/tb_run$$run.log 2>&1; \
	  status=$$?; grep "^tb_link" $(LINK_BUILD)/tb_run$$run.log; \
	  test $$status -eq 0 && grep -q "tb_link: PASS" $(LINK_BUILD)/tb_run$$run.log || exit 1; \
	done
	@for scenario in $(LINK_SCENARIOS); do \
	  echo "link-test: scenario $$scenario"; \
	  $(LINK_BUILD)/tb/sim +verilator+seed+1 +scenario=$$scenario >$(LINK_BUILD)/scenario.log 2>&1; \
	  status=$$?; grep "^tb_link" $(LINK_BUILD)/scenario.log | grep -v "scenario tests"; \
	  test $$status -eq 0 && grep -q "tb_link: PASS" $(LINK_BUILD)/scenario.log || exit 1; \
	done
	@echo "link-test: all runs passed"

TEST_TARGETS += link-test

# Planted fault: the receiver takes any sequence number, so a replay after a
# CRC error delivers records twice. The testbench must fail.
link-fault:
	@rm -rf $(LINK_BUILD)/fault && mkdir -p $(LINK_BUILD)/fault
	@cp rtl/link/*.sv $(LINK_BUILD)/fault/
	@sed -i 's/seq_match\[0\] <= rx_seq == expected;/seq_match[0] <= 1'"'"'b1;/' $(LINK_BUILD)/fault/link_protocol.sv
	@! cmp -s rtl/link/link_protocol.sv $(LINK_BUILD)/fault/link_protocol.sv \
	  || { echo "link-fault: the fault was not planted"; exit 1; }
	@echo "link-fault: building with the receiver taking any sequence number"
	@verilator $(LINK_VFLAGS) --top-module tb_link -Mdir $(LINK_BUILD)/fault/obj -o sim \
	  $(LINK_MODELS) $(LINK_RAM) rtl/halo_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
	  $(LINK_BUILD)/fault/link_*.sv $(LINK_TB) >$(LINK_BUILD)/fault/build.log 2>&1 \
	  || { tail -20 $(LINK_BUILD)/fault/build.log; exit 1; }
	@$(LINK_BUILD)/fault/obj/sim +verilator+seed+1 +skew_seed=1 >$(LINK_BUILD)/fault/run.log 2>&1; \
	  status=$$?; grep "^tb_link" $(LINK_BUILD)/fault/run.log | head -20; \
	  if [ $$status -ne 0 ] && grep -q "tb_link: FAIL" $(LINK_BUILD)/fault/run.log; then \
	    echo "link-fault: the testbench caught the planted fault"; \
	  else \
	    echo "link-fault: the planted fault went unnoticed"; exit 1; \
	  fi

# Planted fault: core jumps to the crossing count instead of stepping after
# it, so link events that arrive together merge into one pulse. The
# statistics checks of the testbench must fail.
link-stat-fault:
	@rm -rf $(LINK_BUILD)/stat-fault && mkdir -p $(LINK_BUILD)/stat-fault
	@cp rtl/link/*.sv $(LINK_BUILD)/stat-fault/
	@sed -i 's/seen\[e\] <= seen\[e\] + 3'"'"'d1;/seen[e] <= core_count[e];/' $(LINK_BUILD)/stat-fault/link_events.sv
	@! cmp -s rtl/link/link_events.sv $(LINK_BUILD)/stat-fault/link_events.sv \
	  || { echo "link-stat-fault: the fault was not planted"; exit 1; }
	@echo "link-stat-fault: building with events that merge in the crossing"
	@verilator $(LINK_VFLAGS) --top-module tb_link -Mdir $(LINK_BUILD)/stat-fault/obj -o sim \
	  $(LINK_MODELS) $(LINK_RAM) rtl/halo_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
	  $(LINK_BUILD)/stat-fault/link_*.sv $(LINK_TB) >$(LINK_BUILD)/stat-fault/build.log 2>&1 \
	  || { tail -20 $(LINK_BUILD)/stat-fault/build.log; exit 1; }
	@$(LINK_BUILD)/stat-fault/obj/sim +verilator+seed+1 +skew_seed=1 >$(LINK_BUILD)/stat-fault/run.log 2>&1; \
	  status=$$?; grep "^tb_link" $(LINK_BUILD)/stat-fault/run.log | head -30; \
	  if [ $$status -ne 0 ] && grep -q "tb_link: FAIL" $(LINK_BUILD)/stat-fault/run.log; then \
	    echo "link-stat-fault: the testbench caught the planted fault"; \
	  else \
	    echo "link-stat-fault: the planted fault went unnoticed"; exit 1; \
	  fi

# Out-of-context timing a third above each clock, sclk at 200 MHz, core at
# 133 MHz and ctrl at 66.7 MHz, seeds 1 to 3.
# The I/O cells cannot be placed out of context, so the gearing is replaced
# by its fabric stand-in and everything else is the real port.
LINK_OOC_FILES := rtl/halo_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
                  $(filter-out rtl/link/link_phy.sv,$(sort $(wildcard rtl/link/*.sv))) \
                  tb/unit/link/link_phy_fabric.sv

ooc-link:
	@mkdir -p $(LINK_BUILD)/ooc
	@for seed in 1 2 3; do \
	  ( scripts/ooc.sh --clock sclk=200 --clock clk=133 --clock ctrl_clk=66.7 link_port $(LINK_BUILD)/ooc/seed$$seed 200 $$seed \
	      $(LINK_OOC_FILES) >$(LINK_BUILD)/ooc/seed$$seed.log 2>&1; \
	    echo $$? >$(LINK_BUILD)/ooc/seed$$seed.status ) & \
	done; wait
	@status=0; for seed in 1 2 3; do \
	  echo "ooc-link: seed $$seed"; sed 's/^/  /' $(LINK_BUILD)/ooc/seed$$seed.log; \
	  test "$$(cat $(LINK_BUILD)/ooc/seed$$seed.status)" = 0 || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "ooc-link: FAILED, a clock missed its target or a run failed"; exit 1; fi; \
	echo "ooc-link: every seed met 200 MHz on sclk, 133 MHz on core and 66.7 MHz on ctrl"

# Flop controls of the synthesized port. A register of eight flops or more
# must not take its CE or synchronous LSR through two or more LUT levels,
# apart from the count of registers listed in doc/link.rst.
LINK_CONTROL_LIMIT := 2

link-controls:
	@mkdir -p $(LINK_BUILD)/controls
	@echo "link-controls: synthesizing link_port"
	@TMPDIR=/tmp yosys -q -l $(LINK_BUILD)/controls/synth.log \
	  -p "read_verilog -lib +/ecp5/cells_sim.v" \
	  -p "read_slang --top link_port --empty-blackboxes $$(yosys-config --datdir)/ecp5/cells_bb.v $(LINK_OOC_FILES)" \
	  -p "synth_ecp5 -top link_port -json $(LINK_BUILD)/controls/link_port.json" >/dev/null \
	  || { grep -E "ERROR|error" $(LINK_BUILD)/controls/synth.log; exit 1; }
	@echo "link-controls: reading the CE and LSR drivers"
	@python3 tb/unit/link/control_drivers.py $(LINK_BUILD)/controls/link_port.json \
	  --width 8 --depth 2 --limit $(LINK_CONTROL_LIMIT) >$(LINK_BUILD)/controls/drivers.txt 2>&1; \
	  status=$$?; grep -v "^      " $(LINK_BUILD)/controls/drivers.txt; exit $$status

TEST_TARGETS += link-controls
