# Register units: register block, bridge, core registers and supervisor controls

CTRL_BUILD := $(BUILD)/ctrl
CTRL_LIB   := rtl/halo_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv \
              rtl/lib/pulse_sync.sv rtl/lib/async_fifo.sv
CTRL_REGISTER_FILES := rtl/ctrl/register_block.sv rtl/ctrl/register_bridge.sv rtl/core/core_registers.sv
CTRL_SUPERVISOR_FILES := rtl/ctrl/event_crossing.sv rtl/ctrl/reference_monitor.sv \
                         rtl/ctrl/link_clock_control.sv rtl/ctrl/supervisor.sv

ctrl_comma := ,
ctrl_space := $(subst ,, )

# unit and its own files, after the library
CTRL_LINT := register_block:rtl/ctrl/register_block.sv register_bridge:rtl/ctrl/register_bridge.sv \
             core_registers:rtl/core/core_registers.sv cbus_rx_port:rtl/core/cbus_rx_port.sv \
             supervisor:$(subst $(ctrl_space),$(ctrl_comma),$(strip $(CTRL_SUPERVISOR_FILES)))

.PHONY: ctrl-lint ctrl-test ctrl-fault ooc-ctrl

# Lint every unit with Verilator and elaborate it with slang, which the
# synthesis flow reads it with. The compute bus input's I/O register is read
# as its simulation model.
ctrl-lint:
	@mkdir -p $(CTRL_BUILD)
	@for entry in $(CTRL_LINT); do \
	  top=$${entry%%:*}; files=$$(echo $${entry#*:} | tr ',' ' '); \
	  echo "ctrl-lint: $$top"; \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --timing tb/unit/core/lint.vlt \
	    sim/ecp5/IFS1P3BX.v $(CTRL_LIB) $$files --top-module $$top || exit 1; \
	  yosys -q -l $(CTRL_BUILD)/slang_$$top.log -p "read_slang --top $$top sim/ecp5/IFS1P3BX.v $(CTRL_LIB) $$files" \
	    >/dev/null || { grep -i error $(CTRL_BUILD)/slang_$$top.log; exit 1; }; \
	done
	@echo "ctrl-lint: passed"

# Run the register testbench in Verilator and in Icarus, whose four-state
# run also shows that no unknown reaches the bus
$(CTRL_BUILD)/tb_registers/sim: $(CTRL_LIB) $(CTRL_REGISTER_FILES) tb/unit/ctrl/tb_registers.sv
	@mkdir -p $(CTRL_BUILD)
	@echo "ctrl-test: building tb_registers in Verilator"
	@verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -CFLAGS -O1 \
	  --top-module tb_registers -Mdir $(CTRL_BUILD)/tb_registers -o sim \
	  $(CTRL_LIB) $(CTRL_REGISTER_FILES) tb/unit/ctrl/tb_registers.sv \
	  >$(CTRL_BUILD)/tb_registers.build.log 2>&1 || { tail -20 $(CTRL_BUILD)/tb_registers.build.log; exit 1; }

ctrl-test: ctrl-lint $(CTRL_BUILD)/tb_registers/sim
	@echo "ctrl-test: tb_registers in Verilator"
	@$(CTRL_BUILD)/tb_registers/sim >$(CTRL_BUILD)/tb_registers.log 2>&1; status=$$?; \
	  grep -v -e '^- ' -e ': ok ' $(CTRL_BUILD)/tb_registers.log; test $$status -eq 0
	@grep -q "tb_registers: PASSED" $(CTRL_BUILD)/tb_registers.log
	@echo "ctrl-test: tb_registers in Icarus"
	@iverilog -g2012 -o $(CTRL_BUILD)/tb_registers.vvp $(CTRL_LIB) $(CTRL_REGISTER_FILES) \
	  tb/unit/ctrl/tb_registers.sv
	@vvp -n $(CTRL_BUILD)/tb_registers.vvp >$(CTRL_BUILD)/tb_registers.icarus.log 2>&1; status=$$?; \
	  grep -v -e ': ok ' -e 'finish called' $(CTRL_BUILD)/tb_registers.icarus.log; test $$status -eq 0
	@grep -q "tb_registers: PASSED" $(CTRL_BUILD)/tb_registers.icarus.log
	@echo "ctrl-test: passed"

TEST_TARGETS += ctrl-test

# Plant 23 faults in copies of the register and supervisor RTL and require
# the testbench to fail on the check that each one breaks
ctrl-fault:
	tb/unit/ctrl/plant_faults.sh $(CTRL_BUILD)/plant

TEST_TARGETS += ctrl-fault

# Out-of-context timing with registered ports: the register block and the
# bridge with ctrl at 67 MHz and core at 133 MHz, and the core registers at
# 133 MHz, each on seeds 1 to 3, three runs at a time
CTRL_SEEDS ?= 1 2 3
CTRL_OOC_FILES := $(CTRL_LIB) $(CTRL_REGISTER_FILES) tb/unit/ctrl/registers_ooc_ports.sv

ooc-ctrl:
	@mkdir -p $(CTRL_BUILD)/ooc
	@rm -f $(CTRL_BUILD)/ooc/*_ooc_ports_*.log
	@for seed in $(CTRL_SEEDS); do \
	  echo "register_path_ooc_ports $$seed --clock ctrl_clk=67 --clock core_clk=133"; \
	  echo "core_registers_ooc_ports $$seed --clock clk=133"; \
	done | xargs -P 3 -L 1 sh -c 'scripts/ooc.sh $$2 $$3 $$4 $$5 $$0 $(CTRL_BUILD)/ooc/$$0_$$1 133 $$1 \
	  $(CTRL_OOC_FILES) > $(CTRL_BUILD)/ooc/$$0_$$1.log 2>&1; echo "exit $$?" >> $(CTRL_BUILD)/ooc/$$0_$$1.log'
	@status=0; for log in $(CTRL_BUILD)/ooc/*_ooc_ports_*.log; do \
	  echo "ooc-ctrl: $$(basename $$log .log)"; grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MHz  target" $$log; \
	  grep -q "^exit 0$$" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "ooc-ctrl: FAILED"; exit 1; fi; echo "ooc-ctrl: passed"
