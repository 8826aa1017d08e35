# Core units: clock-crossing library, store, buffers and compute-bus ports

CORE_BUILD  := $(BUILD)/core
CORE_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1
CORE_LIB   := $(sort $(wildcard rtl/lib/*.sv))
CORE_MODELS := sim/ecp5/IFS1P3BX.v sim/ecp5/ODDRX1F.v

# testbench name, then its sources after the package and the library
tb_async_fifo_SOURCES     :=
tb_pulse_sync_SOURCES     :=
tb_home_store_SOURCES     := rtl/core/store_secded.sv rtl/core/home_store.sv
tb_snapshot_unit_SOURCES  := rtl/core/snapshot_port_slice.sv rtl/core/snapshot_stream.sv rtl/core/snapshot_unit.sv
tb_snapshot_home_SOURCES  := rtl/core/store_secded.sv rtl/core/home_store.sv \
                             rtl/core/snapshot_port_slice.sv rtl/core/snapshot_stream.sv rtl/core/snapshot_unit.sv
tb_snapshot_receive_SOURCES := rtl/core/rxbuf_bins.sv rtl/core/receive_buffer.sv \
                               rtl/core/snapshot_port_slice.sv rtl/core/snapshot_stream.sv rtl/core/snapshot_unit.sv
tb_receive_buffer_SOURCES := rtl/core/rxbuf_bins.sv rtl/core/receive_buffer.sv
tb_output_port_SOURCES    := rtl/core/output_port.sv
tb_cbus_SOURCES           := $(CORE_MODELS) rtl/core/cbus_rx_port.sv rtl/core/cbus_tx_port.sv

# Build one testbench, optionally under another name with parameters
define core_build
	@mkdir -p $(CORE_BUILD)
	@echo "building $(or $(2),$(1)) $(3)"
	@verilator $(CORE_VFLAGS) --top-module $(1) -Mdir $(CORE_BUILD)/$(or $(2),$(1)) -o sim $(3) \
	  rtl/halo_pkg.sv $(CORE_LIB) $($(1)_SOURCES) tb/unit/core/$(1).sv \
	  >$(CORE_BUILD)/$(or $(2),$(1)).build.log 2>&1 \
	  || { tail -20 $(CORE_BUILD)/$(or $(2),$(1)).build.log; exit 1; }
endef

.PHONY: lib-test core-lint core-test core-fault ooc-core

# Lint every unit in each configuration the top level uses, and elaborate
# it with slang, which the synthesis flow reads it with.
CORE_LINT := home_store:store_secded.sv,home_store.sv output_port:output_port.sv \
             snapshot_unit:snapshot_port_slice.sv,snapshot_stream.sv,snapshot_unit.sv \
             cbus_rx_port:cbus_rx_port.sv cbus_tx_port:cbus_tx_port.sv \
             receive_buffer/1:rxbuf_bins.sv,receive_buffer.sv receive_buffer/3:rxbuf_bins.sv,receive_buffer.sv \
             receive_buffer/5:rxbuf_bins.sv,receive_buffer.sv

core-lint:
	@mkdir -p $(CORE_BUILD)
	@for entry in $(CORE_LINT); do \
	  unit=$${entry%%:*}; top=$${unit%%/*}; readers=$${unit#*/}; \
	  files=$$(echo $${entry#*:} | tr ',' '\n' | sed 's|^|rtl/core/|' | tr '\n' ' '); \
	  param=""; [ "$$readers" != "$$unit" ] && param="-GREADERS=$$readers"; \
	  echo "core-lint: $$unit"; \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --timing tb/unit/core/lint.vlt $(CORE_MODELS) \
	    rtl/halo_pkg.sv $(CORE_LIB) $$files --top-module $$top $$param || exit 1; \
	  yosys -q -l $(CORE_BUILD)/slang_$$top.log -p "read_slang --top $$top rtl/halo_pkg.sv \
	    $(CORE_LIB) $(CORE_MODELS) $$files" >/dev/null || { grep -i error $(CORE_BUILD)/slang_$$top.log; exit 1; }; \
	done
	@echo "core-lint: passed"

# One build target a testbench, so that make -j builds them side by side
CORE_BENCHES := tb_async_fifo tb_pulse_sync tb_home_store tb_home_store_tag tb_receive_buffer \
                tb_receive_buffer_1 tb_receive_buffer_5 tb_output_port tb_cbus tb_snapshot_unit \
                tb_snapshot_home tb_snapshot_receive
tb_receive_buffer_1_TOP    := tb_receive_buffer
tb_receive_buffer_1_PARAMS := -GREADERS=1 -GFACE=5
tb_receive_buffer_5_TOP    := tb_receive_buffer
tb_receive_buffer_5_PARAMS := -GREADERS=5 -GFACE=0
# A two-bit index tag wraps after four opens, which the scrubber must cover
tb_home_store_tag_TOP      := tb_home_store
tb_home_store_tag_PARAMS   := -GTAG_W=2
tb_home_store_tag_ARGS     := +tag_wrap_only

define core_bench_rule
$(CORE_BUILD)/$(1)/sim: rtl/halo_pkg.sv $(CORE_LIB) $($(or $($(1)_TOP),$(1))_SOURCES) \
                        tb/unit/core/$(or $($(1)_TOP),$(1)).sv
	$$(call core_build,$(or $($(1)_TOP),$(1)),$(1),$($(1)_PARAMS))
endef

$(foreach bench,$(CORE_BENCHES),$(eval $(call core_bench_rule,$(bench))))

lib-test: $(CORE_BUILD)/tb_async_fifo/sim $(CORE_BUILD)/tb_pulse_sync/sim
	@for seed in 1 2 3; do \
	  echo "lib-test: seed $$seed"; \
	  $(CORE_BUILD)/tb_async_fifo/sim +verilator+seed+$$seed >$(CORE_BUILD)/lib_test.log 2>&1; \
	  status=$$?; grep -v '^- ' $(CORE_BUILD)/lib_test.log; test $$status -eq 0 || exit 1; \
	done
	@$(CORE_BUILD)/tb_pulse_sync/sim >$(CORE_BUILD)/tb_pulse_sync.log 2>&1; \
	  status=$$?; grep -v '^- ' $(CORE_BUILD)/tb_pulse_sync.log; test $$status -eq 0

CORE_UNIT_BENCHES := tb_home_store tb_home_store_tag tb_receive_buffer tb_receive_buffer_1 \
                     tb_receive_buffer_5 tb_output_port tb_cbus tb_snapshot_unit tb_snapshot_home \
                     tb_snapshot_receive

core-test: core-lint lib-test $(foreach bench,$(CORE_UNIT_BENCHES),$(CORE_BUILD)/$(bench)/sim)
	@for entry in $(foreach bench,$(CORE_UNIT_BENCHES),$(bench):$($(bench)_ARGS)); do \
	  test=$${entry%%:*}; args=$${entry#*:}; \
	  echo "core-test: running $$test $$args"; \
	  $(CORE_BUILD)/$$test/sim $$args >$(CORE_BUILD)/$$test.log 2>&1; \
	  status=$$?; grep -v '^- ' $(CORE_BUILD)/$$test.log; test $$status -eq 0 || exit 1; \
	done
	@echo "core-test: all unit testbenches passed"

TEST_TARGETS += core-test

# One unit testbench alone, so that a planted fault in one unit is judged
# by its own bench in a few minutes
core-bench-%: $(CORE_BUILD)/%/sim
	@echo "core-bench: running $* $($*_ARGS)"
	@$(CORE_BUILD)/$*/sim $($*_ARGS) >$(CORE_BUILD)/$*.log 2>&1; \
	  status=$$?; grep -v '^- ' $(CORE_BUILD)/$*.log | tail -20; test $$status -eq 0

# Out-of-context timing of each core unit at 133 MHz, one seed. The store,
# the receive buffer and the scheduler sit in wrappers that register every
# port, because nextpnr does not time paths from or to unregistered ports.
# The I/O registers of the bus ports are read as their simulation models,
# so they become fabric flops here, and the pin timing belongs to the top.
CORE_OOC  := $(CORE_BUILD)/ooc
CORE_OOC_UNITS := home_store_ooc_ports receive_buffer_ooc_ports output_port_ooc_ports \
             cbus_rx_port cbus_tx_port
home_store_ooc_ports_FILES     := rtl/core/store_secded.sv rtl/core/home_store.sv \
                                  tb/unit/core/home_store_ooc_ports.sv
receive_buffer_ooc_ports_FILES := rtl/core/rxbuf_bins.sv rtl/core/receive_buffer.sv \
                                  tb/unit/core/receive_buffer_ooc_ports.sv
output_port_ooc_ports_FILES    := rtl/core/output_port.sv tb/unit/core/output_port_ooc_ports.sv
cbus_rx_port_FILES             := sim/ecp5/IFS1P3BX.v rtl/core/cbus_rx_port.sv
cbus_tx_port_FILES             := sim/ecp5/ODDRX1F.v rtl/core/cbus_tx_port.sv
CORE_SEED ?= 1
core_comma := ,
core_space := $(subst ,, )

ooc-core:
	@mkdir -p $(CORE_OOC)
	@for entry in $(foreach unit,$(CORE_OOC_UNITS),$(unit):$(subst $(core_space),$(core_comma),$(strip $($(unit)_FILES)))); do \
	  unit=$${entry%%:*}; files=$$(echo $${entry#*:} | tr ',' ' '); \
	  echo "ooc-core: synthesizing $$unit"; \
	  yosys -q -l $(CORE_OOC)/$$unit.synth.log -p "read_slang --top $$unit rtl/halo_pkg.sv \
	    $(CORE_LIB) $$files; synth_ecp5 -top $$unit -json $(CORE_OOC)/$$unit.json; \
	    tee -q -o $(CORE_OOC)/$$unit.stat stat" || exit 1; \
	done
	@echo "ooc-core: placing and routing at 133 MHz, seed $(CORE_SEED), three at a time"
	@printf '%s\n' $(CORE_OOC_UNITS) | xargs -P 3 -I{} sh -c 'nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
	  --out-of-context --freq 133 --seed $(CORE_SEED) --json $(CORE_OOC)/{}.json \
	  -l $(CORE_OOC)/{}.pnr.log >/dev/null 2>&1; true'
	@status=0; for unit in $(CORE_OOC_UNITS); do \
	  cells=$$(grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$$" $(CORE_OOC)/$$unit.stat \
	    | awk '{printf "%s %s  ", $$2, $$1}'); \
	  total=$$(grep -c "Max frequency for clock" $(CORE_OOC)/$$unit.pnr.log); \
	  lines=$$(grep "Max frequency for clock" $(CORE_OOC)/$$unit.pnr.log | tail -n $$((total / 2))); \
	  if [ -z "$$lines" ]; then echo "ooc-core: $$unit produced no timing report"; status=1; continue; fi; \
	  echo "ooc-core: $$unit: $$cells"; \
	  echo "$$lines" | sed "s/^Info: /ooc-core:   /; s/^ERROR: /ooc-core:   /"; \
	  case "$$lines" in *FAIL*) status=1;; esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "ooc-core: FAILED, 133 MHz not met by every unit"; exit 1; fi; \
	echo "ooc-core: passed"

# Plant eight faults in copies of the core RTL and require each unit's
# testbench to fail on its fault
core-fault:
	tb/unit/core/plant_faults.sh $(CORE_BUILD)/plant

TEST_TARGETS += core-fault

# Plant the faults of the home store and snapshot checks, one build each, so
# this takes several minutes and is not part of make test
snapshot-fault:
	tb/unit/core/home_snapshot_faults.sh $(CORE_BUILD)/snapshot-plant

# Synthesized cost of the home cell index, the store's snapshot port and the
# snapshot unit
snapshot-cost:
	tb/unit/core/home_snapshot_cost.sh $(CORE_BUILD)/snapshot-cost

# Out-of-context timing of the home store at 133 MHz and of the snapshot unit
# at 133 MHz core and 167 MHz rgmii_tx, one seed, both in port wrappers
SNAP_SEED ?= 1
SNAP_OOC  := $(CORE_BUILD)/ooc-snapshot
snapshot_unit_ooc_ports_FILES := rtl/lib/async_fifo.sv rtl/lib/reset_sync.sv rtl/lib/sync_bit.sv \
                                 rtl/lib/pulse_sync.sv rtl/core/snapshot_port_slice.sv rtl/core/snapshot_stream.sv \
                                 rtl/core/snapshot_unit.sv tb/unit/core/snapshot_unit_ooc_ports.sv

ooc-snapshot:
	scripts/ooc.sh home_store_ooc_ports $(SNAP_OOC)/home_store_$(SNAP_SEED) 133 $(SNAP_SEED) \
	  rtl/halo_pkg.sv $(home_store_ooc_ports_FILES)
	scripts/ooc.sh --clock clk=133 --clock tx_clk=167 snapshot_unit_ooc_ports \
	  $(SNAP_OOC)/snapshot_unit_$(SNAP_SEED) 133 $(SNAP_SEED) rtl/halo_pkg.sv $(snapshot_unit_ooc_ports_FILES)

.PHONY: snapshot-fault snapshot-cost ooc-snapshot
