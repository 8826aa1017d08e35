# Output port and pulse crossing: extra seeds and planted bad inputs

OUTPUT_BUILD  := $(BUILD)/output
OUTPUT_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1
OUTPUT_PLANTS := $(shell tb/unit/core/output_plant.sh --list)
OUTPUT_SEEDS  := 2 3 4

.PHONY: output-test output-plant output-ready output-ready-plant

$(OUTPUT_BUILD)/tb_output_port/sim: rtl/halo_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
                                    rtl/core/output_port.sv tb/unit/core/tb_output_port.sv
	@mkdir -p $(OUTPUT_BUILD)
	@echo "output-test: building tb_output_port"
	@verilator $(OUTPUT_VFLAGS) --top-module tb_output_port -Mdir $(@D) -o sim $^ \
	  >$(OUTPUT_BUILD)/tb_output_port.build.log 2>&1 \
	  || { tail -20 $(OUTPUT_BUILD)/tb_output_port.build.log; exit 1; }

# The core tests run the default seed, and these draw other face, bus and
# home event timings
output-test: $(OUTPUT_BUILD)/tb_output_port/sim
	@for seed in $(OUTPUT_SEEDS); do \
	  echo "output-test: seed $$seed"; \
	  $< +verilator+seed+$$seed >$(OUTPUT_BUILD)/seed$$seed.log 2>&1; \
	  status=$$?; grep -v '^- ' $(OUTPUT_BUILD)/seed$$seed.log | tail -5; \
	  test $$status -eq 0 || exit 1; \
	done
	@echo "output-test: passed"

# One target a plant, so that make -j runs them side by side
$(OUTPUT_BUILD)/plant/%.caught: tb/unit/core/output_plant.sh rtl/halo_pkg.sv \
                                $(sort $(wildcard rtl/lib/*.sv)) rtl/core/output_port.sv \
                                tb/unit/core/tb_output_port.sv tb/unit/core/tb_pulse_sync.sv
	@mkdir -p $(@D)
	@tb/unit/core/output_plant.sh $(@D) $* >$(@D)/$*.log 2>&1; \
	  status=$$?; cat $(@D)/$*.log; test $$status -eq 0
	@touch $@

output-plant: $(foreach plant,$(OUTPUT_PLANTS),$(OUTPUT_BUILD)/plant/$(plant).caught)
	@test -n "$(OUTPUT_PLANTS)" || { echo "output-plant: no plants listed"; exit 1; }
	@echo "output-plant: all $(words $(OUTPUT_PLANTS)) planted bad inputs caught"

# Every face_ready bit must leave the synthesized port from a flop, so no
# path runs from one face's read slice into another's. OUTPUT_READY_RTL can
# name another copy of the port to check.
OUTPUT_READY_RTL ?= rtl/core/output_port.sv

output-ready: rtl/halo_pkg.sv $(OUTPUT_READY_RTL) tb/unit/core/output_ready_check.py
	@mkdir -p $(OUTPUT_BUILD)/ready
	@echo "output-ready: synthesizing $(OUTPUT_READY_RTL)"
	@yosys -q -l $(OUTPUT_BUILD)/ready/synth.log -p "read_slang --top output_port rtl/halo_pkg.sv \
	  $(OUTPUT_READY_RTL); synth_ecp5 -top output_port -json $(OUTPUT_BUILD)/ready/output_port.json"
	@tb/unit/core/output_ready_check.py $(OUTPUT_BUILD)/ready/output_port.json output_port

# Plant a read-back of face_ready in a copy of the port, which the check
# must refuse
output-ready-plant: rtl/core/output_port.sv
	@mkdir -p $(OUTPUT_BUILD)/ready-plant
	@sed 's/!popping\[f\]/!face_ready[f]/' $< >$(OUTPUT_BUILD)/ready-plant/output_port.sv
	@grep -q '!face_ready\[f\]' $(OUTPUT_BUILD)/ready-plant/output_port.sv \
	  || { echo "output-ready-plant: the plant did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory output-ready OUTPUT_BUILD=$(OUTPUT_BUILD)/ready-plant \
	    OUTPUT_READY_RTL=$(OUTPUT_BUILD)/ready-plant/output_port.sv \
	    >$(OUTPUT_BUILD)/ready-plant/run.log 2>&1; then \
	  cat $(OUTPUT_BUILD)/ready-plant/run.log; echo "output-ready-plant: FAILED, the read-back passed"; exit 1; \
	fi
	@grep -m2 'ERROR' $(OUTPUT_BUILD)/ready-plant/run.log | sed 's/^/output-ready-plant:   /'
	@grep -q 'inside the port' $(OUTPUT_BUILD)/ready-plant/run.log \
	  || { echo "output-ready-plant: FAILED, not refused for the read-back"; exit 1; }
	@echo "output-ready-plant: the read-back was refused"

TEST_TARGETS += output-test output-plant output-ready output-ready-plant
