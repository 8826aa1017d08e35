# Top-level testbench

TB_DIR       := $(BUILD)/testbench
TB_JOBS      ?= 6
TB_SV        := tb/top/tb_clock.sv tb/top/link_channel.sv tb/top/cd_device.sv tb/top/host_phy.sv \
                tb/top/phy_management.sv
TB_CPP        = $(addprefix $(CURDIR)/,tb/top/tb_main.cpp tb/top/tb_harness.cpp tb/top/tb_case.cpp \
                  tb/top/tb_host.cpp tb/top/tb_phy.cpp tb/top/tb_loopback_node.cpp $(MODEL_SOURCES))
TB_HEADERS    = tb/top/tb_harness.hpp tb/top/tb_case.hpp tb/top/tb_host.hpp tb/top/tb_loopback_node.hpp \
                $(MODEL_HEADERS)
TB_VERILATOR := verilator --cc --exe --build --timing --timescale 1ps/1ps \
                -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --prefix Vtb_top -j $(TB_JOBS) \
                -Itb/top -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model -I$(CURDIR)/tb/top"
TB_RUN        = python3 tb/top/run_cases.py --expected tests/cases/tb/expected_failures.txt --jobs $(TB_JOBS)

.PHONY: tb-selftest tb-host-port tb-build tb-test tb-test-8 tb-planted tb-full tb-full-8 tb-full-27 \
        tb-full-build tb-faceswap

# harness pieces without the design
$(TB_DIR)/selftest/Vtb_top: $(TB_SV) tb/top/tb_selftest.sv $(TB_CPP) $(TB_HEADERS)
	@echo "tb: building the harness self-test"
	mkdir -p $(TB_DIR)
	$(TB_VERILATOR) --Mdir $(TB_DIR)/selftest --top-module tb_selftest \
	  $(TB_SV) tb/top/tb_selftest.sv $(TB_CPP) >$(TB_DIR)/selftest.log 2>&1 || \
	  { tail -40 $(TB_DIR)/selftest.log; exit 1; }

tb-selftest: $(TB_DIR)/selftest/Vtb_top
	$(TB_RUN) --binary $< --log-dir $(TB_DIR)/selftest-logs tests/cases/tb/selftest/loopback.case \
	  tests/cases/tb/selftest/host_loopback.case
	python3 tb/top/run_planted.py --selftest --binary $< --cases tests/cases/tb/selftest \
	  --work-dir $(TB_DIR)/selftest-planted --jobs $(TB_JOBS)
	@echo "tb-selftest: the planted corruption must be reported"
	@$< --case tests/cases/tb/selftest/planted_flip.case >$(TB_DIR)/selftest-logs/planted_flip.log 2>&1; \
	  status=$$?; tail -1 $(TB_DIR)/selftest-logs/planted_flip.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL node 0 step 0 .*1 misses, 1 extras" $(TB_DIR)/selftest-logs/planted_flip.log; \
	  then echo "tb-selftest: planted corruption caught"; \
	  else echo "tb-selftest: planted corruption not caught (exit $$status)"; exit 1; fi

# the host model against host_port alone
TB_HOST_RTL = rtl/halo_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/host/*.sv))

$(TB_DIR)/host_port/Vtb_top: $(TB_SV) tb/top/tb_host_port.sv $(TB_CPP) $(TB_HEADERS) $(TB_HOST_RTL) $(SIM_MODELS)
	@echo "tb: building the host port bench"
	mkdir -p $(TB_DIR)
	$(TB_VERILATOR) --Mdir $(TB_DIR)/host_port --top-module tb_host_port \
	  $(SIM_MODELS) $(TB_HOST_RTL) $(TB_SV) tb/top/tb_host_port.sv $(TB_CPP) \
	  >$(TB_DIR)/host_port.log 2>&1 || { tail -40 $(TB_DIR)/host_port.log; exit 1; }

tb-host-port: $(TB_DIR)/host_port/Vtb_top
	$(TB_RUN) --binary $< --log-dir $(TB_DIR)/host-port-logs tests/cases/tb/selftest/host_port.case \
	  tests/cases/tb/selftest/host_port_resets.case

# torus of real top levels, three nodes for CI, eight and 27 for full size
TB_TOP_SV := $(TB_SV) tb/top/tb_top.sv tb/top/reset_taps.svh tb/top/link_probes.svh tb/top/home_taps.svh
TB_TOP_SV += tb/top/training_taps.svh tb/top/oscillator_taps.svh tb/top/pll_taps.svh

$(TB_DIR)/nodes%/Vtb_top: $(TB_TOP_SV) $(TB_CPP) $(TB_HEADERS) $(RTL_FILES) $(SIM_MODELS)
	@echo "tb: building the $* node testbench"
	mkdir -p $(TB_DIR)
	$(TB_VERILATOR) --Mdir $(TB_DIR)/nodes$* --top-module tb_top -GNODES=$* \
	  $(SIM_MODELS) $(RTL_FILES) $(TB_SV) tb/top/tb_top.sv $(TB_CPP) \
	  >$(TB_DIR)/nodes$*.log 2>&1 || { tail -40 $(TB_DIR)/nodes$*.log; exit 1; }

tb-build: $(TB_DIR)/nodes3/Vtb_top

# phy_management simulates the 10 ms PHY power-on hold, the longest case by
# far, so it starts first and has a longer time limit. The 2 x 2 x 2 cases
# need the eight-node build and run in tb-test-8, so the three-node cases do
# not wait for that build.
TB_CI_WIDE  := $(sort $(wildcard tests/cases/tb/ci/*_2x2x2.case))
TB_CI_CASES := tests/cases/tb/ci/phy_management.case \
               $(filter-out tests/cases/tb/ci/phy_management.case $(TB_CI_WIDE),$(sort $(wildcard tests/cases/tb/ci/*.case)))

tb-test: $(TB_DIR)/nodes3/Vtb_top
	$(TB_RUN) --binary $< --log-dir $(TB_DIR)/ci-logs --timeout 1800 $(TB_CI_CASES)

tb-test-8: $(TB_DIR)/nodes8/Vtb_top
	$(TB_RUN) --binary $< --log-dir $(TB_DIR)/ci-logs-8 --timeout 1800 $(TB_CI_WIDE)

# every check of the fault cases must fail on its planted bad input
tb-planted: $(TB_DIR)/nodes3/Vtb_top
	python3 tb/top/run_planted.py --binary $< --work-dir $(TB_DIR)/planted --jobs $(TB_JOBS)

tb-full-build: $(TB_DIR)/nodes8/Vtb_top $(TB_DIR)/nodes27/Vtb_top

tb-full-8: $(TB_DIR)/nodes8/Vtb_top
	$(TB_RUN) --binary $< --log-dir $(TB_DIR)/full-logs --timeout 14400 tests/cases/tb/full/*.case

# 27 nodes, one process a case, a progress report every five minutes
TB_FULL_27_CASES   ?= $(sort $(wildcard tests/cases/tb/full_3x3x3/*.case))
TB_FULL_27_TIMEOUT ?= 21600
TB_FULL_27_LOGS    ?= $(TB_DIR)/full-27-logs

tb-full-27: $(TB_DIR)/nodes27/Vtb_top
	$(TB_RUN) --binary $< --log-dir $(TB_FULL_27_LOGS) --timeout $(TB_FULL_27_TIMEOUT) \
	  --progress 300 --summary $(TB_FULL_27_LOGS)/summary.txt $(TB_FULL_27_CASES)

tb-full: tb-full-8 tb-full-27

# the +x filter wired to the -x port must fail the 3 x 1 x 1 case
$(TB_DIR)/faceswap/halo_top.sv: rtl/top/halo_top.sv tb/top/plant_face_swap.py
	mkdir -p $(@D)
	python3 tb/top/plant_face_swap.py $< $@

$(TB_DIR)/faceswap/Vtb_top: $(TB_DIR)/faceswap/halo_top.sv $(TB_TOP_SV) $(TB_CPP) $(TB_HEADERS) $(RTL_FILES) $(SIM_MODELS)
	@echo "tb: building the three node testbench with the planted face swap"
	$(TB_VERILATOR) --Mdir $(TB_DIR)/faceswap --top-module tb_top -GNODES=3 \
	  $(SIM_MODELS) $(filter-out rtl/top/halo_top.sv,$(RTL_FILES)) $< $(TB_SV) tb/top/tb_top.sv \
	  $(TB_CPP) >$(TB_DIR)/faceswap.log 2>&1 || { tail -40 $(TB_DIR)/faceswap.log; exit 1; }

tb-faceswap: $(TB_DIR)/faceswap/Vtb_top
	@echo "tb-faceswap: torus_3x1x1 must fail on the planted face swap"
	@$< --case tests/cases/tb/ci/torus_3x1x1.case >$(TB_DIR)/faceswap-run.log 2>&1; status=$$?; \
	  grep -E "^(failed|torus_3x1x1):" $(TB_DIR)/faceswap-run.log | head -8; \
	  if [ $$status -ne 0 ] && grep -q "misses" $(TB_DIR)/faceswap-run.log; \
	  then echo "tb-faceswap: the planted face swap was caught"; \
	  else echo "tb-faceswap: the planted face swap was not caught (exit $$status)"; exit 1; fi

TEST_TARGETS += tb-selftest tb-host-port tb-test tb-test-8
