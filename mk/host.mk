# Gigabit host port: unit testbench, planted inputs, planted fault and out-of-context timing

HOST_BUILD  := $(BUILD)/host
HOST_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1
HOST_MODELS := sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/PDPW16KD.v
HOST_RTL    := rtl/halo_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/host/*.sv))
HOST_TB     := tb/unit/host/tb_host.sv
HOST_PLANTS := phy_reset arp_reply node_number domain_reset reply_missing reply_header read_data bus resend dropped_frame \
               counters line_rate fifo snapshot interleave busy mdio tx_preamble tx_gap tx_fcs \
               tx_length tx_error reply_frame ip_checksum snapshot_rate rx_release rx_tail tx_frame_end tx_snapshot timeout

.PHONY: host-lint host-test host-planted host-fault host-rate-fault ooc-host host-lsr

# Lint the port as the top level reads it, and elaborate it with slang
host-lint:
	@mkdir -p $(HOST_BUILD)
	@echo "host-lint: verilator -Wall on host_port"
	@verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module host_port \
	  $(HOST_MODELS) $(HOST_RTL)
	@echo "host-lint: elaborating host_port with slang"
	@yosys -q -l $(HOST_BUILD)/elaborate.log \
	  -p "read_slang --top host_port --empty-blackboxes $$(yosys-config --datdir)/ecp5/cells_bb.v $(HOST_RTL)" \
	  -p "hierarchy -check -top host_port" >/dev/null \
	  || { grep -E "error|ERROR" $(HOST_BUILD)/elaborate.log; exit 1; }

$(HOST_BUILD)/tb/sim: $(HOST_MODELS) $(HOST_RTL) $(HOST_TB)
	@mkdir -p $(HOST_BUILD)
	@echo "host-test: building the testbench"
	@verilator $(HOST_VFLAGS) --top-module tb_host -Mdir $(HOST_BUILD)/tb -o sim \
	  $(HOST_MODELS) $(HOST_RTL) $(HOST_TB) >$(HOST_BUILD)/tb.build.log 2>&1 \
	  || { tail -20 $(HOST_BUILD)/tb.build.log; exit 1; }

host-test: host-lint $(HOST_BUILD)/tb/sim
	@echo "host-test: running"
	@$(HOST_BUILD)/tb/sim >$(HOST_BUILD)/tb.log 2>&1; status=$$?; \
	  grep "^tb_host" $(HOST_BUILD)/tb.log; \
	  test $$status -eq 0 && grep -q "^tb_host: PASS" $(HOST_BUILD)/tb.log \
	  && ! grep -q "^tb_host: FAIL" $(HOST_BUILD)/tb.log

# No rgmii flop may take an LSR decoded from other flops, because a control
# set of its own lets placement put it far from its loads. The port and the
# snapshot stream are synthesized alone for the check.
HOST_LSR_STREAM := rtl/halo_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) rtl/core/snapshot_stream.sv

host-lsr:
	@mkdir -p $(HOST_BUILD)/lsr
	@echo "host-lsr: synthesizing host_port and snapshot_stream"
	@yosys -q -l $(HOST_BUILD)/lsr/host_port.log \
	  -p "read_slang --top host_port --empty-blackboxes $$(yosys-config --datdir)/ecp5/cells_bb.v $(HOST_RTL)" \
	  -p "synth_ecp5 -top host_port -json $(HOST_BUILD)/lsr/host_port.json" >/dev/null \
	  || { grep -E "ERROR" $(HOST_BUILD)/lsr/host_port.log; exit 1; }
	@yosys -q -l $(HOST_BUILD)/lsr/snapshot_stream.log \
	  -p "read_slang --top snapshot_stream $(HOST_LSR_STREAM)" \
	  -p "synth_ecp5 -top snapshot_stream -json $(HOST_BUILD)/lsr/snapshot_stream.json" >/dev/null \
	  || { grep -E "ERROR" $(HOST_BUILD)/lsr/snapshot_stream.log; exit 1; }
	@python3 tb/unit/host/lsr_check.py $(HOST_BUILD)/lsr/host_port.json rgmii_rx_clk rgmii_tx_clk
	@python3 tb/unit/host/lsr_check.py $(HOST_BUILD)/lsr/snapshot_stream.json tx_clk

TEST_TARGETS += host-lsr

# Every check must fail on its own planted bad input
host-planted: $(HOST_BUILD)/tb/sim
	@rm -rf $(HOST_BUILD)/planted && mkdir -p $(HOST_BUILD)/planted
	@echo "host-planted: running $(words $(HOST_PLANTS)) planted inputs, three at a time"
	@printf '%s\n' $(HOST_PLANTS) | xargs -P 3 -I{} \
	  sh -c '$(HOST_BUILD)/tb/sim +plant={} >$(HOST_BUILD)/planted/{}.log 2>&1 || true'
	@missed=0; for plant in $(HOST_PLANTS); do \
	  if grep -q "^tb_host: FAIL $$plant" $(HOST_BUILD)/planted/$$plant.log \
	     && ! grep -q "^tb_host: PASS" $(HOST_BUILD)/planted/$$plant.log; then \
	    echo "host-planted: $$plant caught: $$(grep -m1 "^tb_host: FAIL $$plant" $(HOST_BUILD)/planted/$$plant.log | cut -c1-100)"; \
	  else \
	    echo "host-planted: $$plant NOT caught"; missed=1; \
	  fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "host-planted: FAILED"; exit 1; fi; \
	echo "host-planted: every planted input was caught by its check"

TEST_TARGETS += host-test host-planted

# Planted fault: the engine executes a resent request again instead of
# answering from the stored reply. The testbench must fail.
host-fault:
	@rm -rf $(HOST_BUILD)/fault && mkdir -p $(HOST_BUILD)/fault
	@cp rtl/host/*.sv $(HOST_BUILD)/fault/
	@sed -i 's/assign resent = stored_valid \&\&/assign resent = 1'"'"'b0 \&\& stored_valid \&\&/' $(HOST_BUILD)/fault/host_engine.sv
	@! cmp -s rtl/host/host_engine.sv $(HOST_BUILD)/fault/host_engine.sv \
	  || { echo "host-fault: the fault was not planted"; exit 1; }
	@echo "host-fault: building with every resent request executed again"
	@verilator $(HOST_VFLAGS) --top-module tb_host -Mdir $(HOST_BUILD)/fault/obj -o sim \
	  $(HOST_MODELS) rtl/halo_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(HOST_BUILD)/fault/*.sv \
	  $(HOST_TB) >$(HOST_BUILD)/fault/build.log 2>&1 || { tail -20 $(HOST_BUILD)/fault/build.log; exit 1; }
	@$(HOST_BUILD)/fault/obj/sim >$(HOST_BUILD)/fault/run.log 2>&1; \
	  grep "^tb_host: FAIL" $(HOST_BUILD)/fault/run.log | head -5; \
	  if grep -q "^tb_host: FAIL resend" $(HOST_BUILD)/fault/run.log; then \
	    echo "host-fault: the testbench caught the planted fault"; \
	  else echo "host-fault: the planted fault went unnoticed"; exit 1; fi

# Planted fault: the packer fills its next buffer only after the other one
# has been sent, as with a single buffer. The rate check must fail.
host-rate-fault:
	@rm -rf $(HOST_BUILD)/rate-fault && mkdir -p $(HOST_BUILD)/rate-fault
	@cp rtl/host/*.sv $(HOST_BUILD)/rate-fault/
	@sed -i 's/else                take = 1'"'"'b1;/else                take = !datagram_valid;/' $(HOST_BUILD)/rate-fault/host_snapshot.sv
	@! cmp -s rtl/host/host_snapshot.sv $(HOST_BUILD)/rate-fault/host_snapshot.sv \
	  || { echo "host-rate-fault: the fault was not planted"; exit 1; }
	@echo "host-rate-fault: building with each buffer filled only after the other was sent"
	@verilator $(HOST_VFLAGS) --top-module tb_host -Mdir $(HOST_BUILD)/rate-fault/obj -o sim \
	  $(HOST_MODELS) rtl/halo_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(HOST_BUILD)/rate-fault/*.sv \
	  $(HOST_TB) >$(HOST_BUILD)/rate-fault/build.log 2>&1 || { tail -20 $(HOST_BUILD)/rate-fault/build.log; exit 1; }
	@$(HOST_BUILD)/rate-fault/obj/sim >$(HOST_BUILD)/rate-fault/run.log 2>&1; \
	  grep -E "^tb_host: (FAIL|snapshot rate|whole halo)" $(HOST_BUILD)/rate-fault/run.log | head -5; \
	  if grep -q "^tb_host: FAIL snapshot_rate" $(HOST_BUILD)/rate-fault/run.log; then \
	    echo "host-rate-fault: the testbench caught the planted fault"; \
	  else echo "host-rate-fault: the planted fault went unnoticed"; exit 1; fi

# Out-of-context timing, a third above each clock, seeds 1 to 3. The DDR
# I/O cells cannot be placed out of context, so they are replaced by their
# fabric stand-in.
HOST_OOC_FILES := rtl/halo_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
                  $(filter-out rtl/host/host_rgmii_io.sv,$(sort $(wildcard rtl/host/*.sv))) \
                  tb/unit/host/host_rgmii_io_fabric.sv

ooc-host:
	@mkdir -p $(HOST_BUILD)/ooc
	@for seed in 1 2 3; do \
	  ( scripts/ooc.sh --clock rgmii_rx_clk=167 --clock rgmii_tx_clk=167 --clock ctrl_clk=67 \
	      host_port $(HOST_BUILD)/ooc/seed$$seed 167 $$seed $(HOST_OOC_FILES) >$(HOST_BUILD)/ooc/seed$$seed.log 2>&1; \
	    echo $$? >$(HOST_BUILD)/ooc/seed$$seed.status ) & \
	done; wait
	@status=0; for seed in 1 2 3; do \
	  echo "ooc-host: seed $$seed"; sed 's/^/  /' $(HOST_BUILD)/ooc/seed$$seed.log; \
	  test "$$(cat $(HOST_BUILD)/ooc/seed$$seed.status)" = 0 || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "ooc-host: FAILED, a clock missed its target or a run failed"; exit 1; fi; \
	echo "ooc-host: every seed met 167 MHz on rgmii_rx and rgmii_tx and 67 MHz on ctrl"
