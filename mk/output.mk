# Output port and pulse crossing: extra seeds and planted bad inputs

OUTPUT_BUILD  := $(BUILD)/output
OUTPUT_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1
OUTPUT_PLANTS := $(shell tb/unit/core/output_plant.sh --list)
OUTPUT_SEEDS  := 2 3 4

.PHONY: output-test output-plant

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

TEST_TARGETS += output-test output-plant
