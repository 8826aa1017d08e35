# Pin plan, clocking and top-level checks

TOP_BUILD := $(BUILD)/top
PIN_CASES := $(sort $(wildcard tests/cases/pins/*.lpf))

# Regenerate the pin plan, compare it with the committed files, and make sure
# that every bad plan in tests/cases/pins is refused for its stated reason.
.PHONY: pins
pins:
	@mkdir -p $(TOP_BUILD)/pins
	@echo "pins: regenerating the plan"
	cp doc/pinout.rst $(TOP_BUILD)/pins/pinout.rst
	python3 scripts/pinplan.py --lpf $(TOP_BUILD)/pins/halo_top.lpf --doc $(TOP_BUILD)/pins/pinout.rst
	diff -u constraints/halo_top.lpf $(TOP_BUILD)/pins/halo_top.lpf
	diff -u doc/pinout.rst $(TOP_BUILD)/pins/pinout.rst
	@echo "pins: checking the committed constraint file"
	python3 scripts/pinplan.py --check constraints/halo_top.lpf
	@test -n "$(PIN_CASES)" || { echo "pins: no bad cases found"; exit 1; }
	@for case in $(PIN_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "pins: $$case has no expect line"; exit 1; }; \
	  if python3 scripts/pinplan.py --check $$case > $(TOP_BUILD)/pins/case.log 2>&1; then \
	    echo "pins: $$case was accepted"; exit 1; \
	  fi; \
	  grep -qF "$$expect" $(TOP_BUILD)/pins/case.log || { cat $(TOP_BUILD)/pins/case.log; \
	    echo "pins: $$case failed without '$$expect'"; exit 1; }; \
	  echo "pins: $$case refused ($$expect)"; \
	done
	@echo "pins: passed"

TEST_TARGETS += pins

# Place, route and pack a stub that uses every pin of the plan, so that
# nextpnr and ecppack accept each ball, I/O standard and PLL site.
.PHONY: pins-pnr
pins-pnr:
	@mkdir -p $(TOP_BUILD)/pins
	@echo "pins-pnr: synthesizing the pin stub"
	yosys -q -l $(TOP_BUILD)/pins/stub_yosys.log -p "read_verilog -sv rtl/ctrl/clock_gen.sv; read_verilog tests/cases/pins/pin_stub.v; synth_ecp5 -top halo_top -json $(TOP_BUILD)/pins/stub.json"
	@echo "pins-pnr: placing and routing"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --json $(TOP_BUILD)/pins/stub.json \
	  --lpf constraints/halo_top.lpf --textcfg $(TOP_BUILD)/pins/stub.config \
	  --post-route scripts/clock_sites.py --log $(TOP_BUILD)/pins/stub_pnr.log --quiet \
	  --report $(TOP_BUILD)/pins/stub_report.json \
	  > $(TOP_BUILD)/pins/stub_sites.log
	@! grep -E "^(Warning|ERROR)" $(TOP_BUILD)/pins/stub_pnr.log
	@cat $(TOP_BUILD)/pins/stub_sites.log
	@grep -E "Derived frequency" $(TOP_BUILD)/pins/stub_pnr.log
	@for site in clocks.pll_core:EHXPLL_UL clocks.pll_left:EHXPLL_LL clocks.pll_right:EHXPLL_LR \
	    clocks.eclk_sync_left:ECLKSYNC0_BK6 clocks.eclk_sync_right:ECLKSYNC0_BK3 \
	    clocks.divider_left:X0/Y46/CLKDIV0 clocks.divider_right:X126/Y46/CLKDIV0; do \
	  grep -q "clock site: [A-Z0-9]* $${site%%:*} .*$${site#*:}$$" $(TOP_BUILD)/pins/stub_sites.log \
	    || { echo "pins-pnr: $${site%%:*} is not on $${site#*:}"; exit 1; }; \
	done
	ecppack $(TOP_BUILD)/pins/stub.config $(TOP_BUILD)/pins/stub.bit
	@echo "pins-pnr: the stub has an unlisted rgmii_tx to ctrl path, which the crossing check must refuse"
	@if python3 scripts/crossing_check.py $(TOP_BUILD)/pins/stub_report.json > $(TOP_BUILD)/pins/crossings.log 2>&1; then \
	  cat $(TOP_BUILD)/pins/crossings.log; echo "pins-pnr: the crossing check passed the stub"; exit 1; fi
	@grep "rgmii_tx -> ctrl .* is not a listed crossing" $(TOP_BUILD)/pins/crossings.log
	@echo "pins-pnr: passed"

TEST_TARGETS += pins-pnr

# Run the PLL model testbench in Icarus and Verilator, then with a planted
# wrong divider, a disabled link PLL reset, an enabled reset on the plain PLL
# and an RST pulse under RESET_MIN, each of which must fail.
.PHONY: pll-model
pll-model:
	@mkdir -p $(TOP_BUILD)/pll
	@echo "pll-model: Icarus"
	iverilog -g2012 -o $(TOP_BUILD)/pll/pll_tb.vvp sim/ecp5/tb/pll_tb.sv sim/ecp5/EHXPLLL.v
	vvp -n $(TOP_BUILD)/pll/pll_tb.vvp | tee $(TOP_BUILD)/pll/icarus.log
	@grep -q "pll_tb: PASSED" $(TOP_BUILD)/pll/icarus.log
	@echo "pll-model: Verilator"
	verilator --binary --timing -Wno-PINCONNECTEMPTY --top-module pll_tb -Mdir $(TOP_BUILD)/pll/obj \
	  -o pll_tb sim/ecp5/tb/pll_tb.sv sim/ecp5/EHXPLLL.v > $(TOP_BUILD)/pll/verilator_build.log
	$(TOP_BUILD)/pll/obj/pll_tb | tee $(TOP_BUILD)/pll/verilator.log
	@grep -q "pll_tb: PASSED" $(TOP_BUILD)/pll/verilator.log
	@echo "pll-model: planted wrong divider"
	iverilog -g2012 -DPLANT_WRONG_DIVIDER -o $(TOP_BUILD)/pll/pll_planted.vvp sim/ecp5/tb/pll_tb.sv sim/ecp5/EHXPLLL.v
	@if vvp -n $(TOP_BUILD)/pll/pll_planted.vvp > $(TOP_BUILD)/pll/planted.log 2>&1; then \
	  echo "pll-model: the planted divider was not caught"; exit 1; fi
	@grep "FAIL" $(TOP_BUILD)/pll/planted.log
	@echo "pll-model: planted disabled reset on the link PLL"
	iverilog -g2012 -DPLANT_RESET_DISABLED -o $(TOP_BUILD)/pll/reset_disabled.vvp sim/ecp5/tb/pll_tb.sv sim/ecp5/EHXPLLL.v
	@if vvp -n $(TOP_BUILD)/pll/reset_disabled.vvp > $(TOP_BUILD)/pll/reset_disabled.log 2>&1; then \
	  echo "pll-model: the disabled reset was not caught"; exit 1; fi
	@grep "FAIL RST drops the lock" $(TOP_BUILD)/pll/reset_disabled.log
	@grep "FAIL link PLL with needs_reset locks again" $(TOP_BUILD)/pll/reset_disabled.log
	@echo "pll-model: planted enabled reset on the plain PLL"
	iverilog -g2012 -DPLANT_PLAIN_RESET_ENABLED -o $(TOP_BUILD)/pll/plain_enabled.vvp sim/ecp5/tb/pll_tb.sv sim/ecp5/EHXPLLL.v
	@if vvp -n $(TOP_BUILD)/pll/plain_enabled.vvp > $(TOP_BUILD)/pll/plain_enabled.log 2>&1; then \
	  echo "pll-model: the enabled reset on the plain PLL was not caught"; exit 1; fi
	@grep "FAIL PLLRST_ENA DISABLED with needs_reset stays unlocked" $(TOP_BUILD)/pll/plain_enabled.log
	@echo "pll-model: planted RST pulse under RESET_MIN"
	iverilog -g2012 -DPLANT_SHORT_RESET -o $(TOP_BUILD)/pll/short_reset.vvp sim/ecp5/tb/pll_tb.sv sim/ecp5/EHXPLLL.v
	@if vvp -n $(TOP_BUILD)/pll/short_reset.vvp > $(TOP_BUILD)/pll/short_reset.log 2>&1; then \
	  echo "pll-model: the short RST pulse was not caught"; exit 1; fi
	@grep "error: RST pulse of" $(TOP_BUILD)/pll/short_reset.log
	@echo "pll-model: passed"

TEST_TARGETS += pll-model

# Hold RST on a link PLL with its reset left disabled, which must stay locked
# and keep running, and on one with PLLRST_ENA ENABLED, which must lose lock
# and lock again within a start-up attempt, in Icarus and Verilator.
.PHONY: pll-reset
pll-reset:
	@mkdir -p $(TOP_BUILD)/pll-reset
	@echo "pll-reset: Icarus"
	iverilog -g2012 -o $(TOP_BUILD)/pll-reset/tb.vvp tb/unit/ctrl/tb_pll_reset.sv sim/ecp5/EHXPLLL.v
	vvp -n $(TOP_BUILD)/pll-reset/tb.vvp | tee $(TOP_BUILD)/pll-reset/icarus.log
	@grep -q "tb_pll_reset: PASSED" $(TOP_BUILD)/pll-reset/icarus.log
	@echo "pll-reset: Verilator"
	verilator --binary --timing -Wno-PINCONNECTEMPTY --top-module tb_pll_reset -Mdir $(TOP_BUILD)/pll-reset/obj \
	  -o tb tb/unit/ctrl/tb_pll_reset.sv sim/ecp5/EHXPLLL.v > $(TOP_BUILD)/pll-reset/verilator_build.log
	$(TOP_BUILD)/pll-reset/obj/tb | tee $(TOP_BUILD)/pll-reset/verilator.log
	@grep -q "tb_pll_reset: PASSED" $(TOP_BUILD)/pll-reset/verilator.log
	@echo "pll-reset: passed"

TEST_TARGETS += pll-reset

# Supervisor testbench with the clock models, then once more on a copy of the
# supervisor whose core-reset recovery is planted out, which must fail.
SUPERVISOR_FILES := sim/ecp5/EHXPLLL.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v rtl/halo_pkg.sv \
                    rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/ctrl/ctrl_pkg.sv rtl/ctrl/clock_gen.sv \
                    rtl/ctrl/event_crossing.sv rtl/ctrl/reference_monitor.sv \
                    rtl/ctrl/link_clock_control.sv rtl/ctrl/register_block.sv
SUPERVISOR_FLAGS := --binary --timing -Wno-PINCONNECTEMPTY -Wno-INITIALDLY -Wno-IMPLICITSTATIC \
                    --top-module tb_supervisor -o tb

.PHONY: supervisor
supervisor:
	@mkdir -p $(TOP_BUILD)/supervisor/planted
	@echo "supervisor: building the testbench"
	verilator $(SUPERVISOR_FLAGS) -Mdir $(TOP_BUILD)/supervisor/obj $(SUPERVISOR_FILES) \
	  rtl/ctrl/supervisor.sv tb/unit/ctrl/tb_supervisor.sv > $(TOP_BUILD)/supervisor/build.log
	$(TOP_BUILD)/supervisor/obj/tb | tee $(TOP_BUILD)/supervisor/run.log
	@grep -q "tb_supervisor: PASSED" $(TOP_BUILD)/supervisor/run.log
	@echo "supervisor: four-state run in Icarus"
	iverilog -g2012 -o $(TOP_BUILD)/supervisor/tb.vvp $(SUPERVISOR_FILES) rtl/ctrl/supervisor.sv \
	  tb/unit/ctrl/tb_supervisor.sv
	vvp -n $(TOP_BUILD)/supervisor/tb.vvp > $(TOP_BUILD)/supervisor/icarus.log
	@grep -q "tb_supervisor: PASSED" $(TOP_BUILD)/supervisor/icarus.log || { cat $(TOP_BUILD)/supervisor/icarus.log; exit 1; }
	@echo "supervisor: Icarus passed"
	@echo "supervisor: planted fault, no recovery after a core reset"
	sed 's/recover_needed <= 1.b1;/recover_needed <= 1'"'"'b0;/' rtl/ctrl/supervisor.sv \
	  > $(TOP_BUILD)/supervisor/planted/supervisor.sv
	@! cmp -s rtl/ctrl/supervisor.sv $(TOP_BUILD)/supervisor/planted/supervisor.sv
	verilator $(SUPERVISOR_FLAGS) -Mdir $(TOP_BUILD)/supervisor/planted/obj $(SUPERVISOR_FILES) \
	  $(TOP_BUILD)/supervisor/planted/supervisor.sv tb/unit/ctrl/tb_supervisor.sv \
	  > $(TOP_BUILD)/supervisor/planted/build.log
	@if $(TOP_BUILD)/supervisor/planted/obj/tb > $(TOP_BUILD)/supervisor/planted/run.log 2>&1; then \
	  echo "supervisor: the planted fault was not caught"; exit 1; fi
	@grep "FAIL" $(TOP_BUILD)/supervisor/planted/run.log
	@echo "supervisor: passed"

TEST_TARGETS += supervisor

# Check the worst routed path of every clock domain pair of a routed design
# against the bounds of the clock and reset plan. REPORT is the JSON that
# nextpnr-ecp5 --report wrote for the routed top level.
.PHONY: crossings
crossings:
	@test -n "$(REPORT)" || { echo "crossings: set REPORT to the nextpnr report of the routed design"; exit 1; }
	@test -n "$(NETLIST)" || { echo "crossings: set NETLIST to the routed netlist of the same run"; exit 1; }
	python3 scripts/crossing_check.py $(REPORT) $(NETLIST)

# Stream slice testbench in Icarus, then once more on a copy whose skid
# register never holds a record, which must fail.
.PHONY: stream-slice
stream-slice:
	@mkdir -p $(TOP_BUILD)/slice
	@echo "stream-slice: Icarus"
	iverilog -g2012 -o $(TOP_BUILD)/slice/tb.vvp rtl/top/stream_slice.sv tb/unit/ctrl/tb_stream_slice.sv
	vvp -n $(TOP_BUILD)/slice/tb.vvp | tee $(TOP_BUILD)/slice/run.log
	@grep -q "tb_stream_slice: PASSED" $(TOP_BUILD)/slice/run.log
	@echo "stream-slice: planted fault, the skid register drops its record"
	sed 's/skid_valid <= skid_next;/skid_valid <= 1'"'"'b0;/' rtl/top/stream_slice.sv \
	  > $(TOP_BUILD)/slice/planted.sv
	@! cmp -s rtl/top/stream_slice.sv $(TOP_BUILD)/slice/planted.sv
	iverilog -g2012 -o $(TOP_BUILD)/slice/planted.vvp $(TOP_BUILD)/slice/planted.sv tb/unit/ctrl/tb_stream_slice.sv
	vvp -n $(TOP_BUILD)/slice/planted.vvp > $(TOP_BUILD)/slice/planted.log
	@if grep -q "tb_stream_slice: PASSED" $(TOP_BUILD)/slice/planted.log; then \
	  echo "stream-slice: the planted fault was not caught"; exit 1; fi
	@grep -m 3 "FAIL" $(TOP_BUILD)/slice/planted.log
	@echo "stream-slice: passed"

TEST_TARGETS += stream-slice
