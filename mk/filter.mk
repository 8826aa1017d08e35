# Stage forwarding filter: lint, unit test, planted fault, out-of-context timing

FILTER_BUILD := $(BUILD)/filter
FILTER_RTL   := rtl/halo_pkg.sv rtl/core/filter_queue.sv rtl/core/stage_filter.sv
FILTER_TB    := tb/unit/filter
FILTER_SEED  ?= 1
FILTER_SEEDS ?= 1 2 3 4 5 6 7 8
FILTER_MODEL := $(BUILD)/model/libhalo_model.a

.PHONY: filter-lint filter-test filter-fault filter-xcheck ooc-filter

filter-lint:
	@for config in 0:0 1:0 2:2 3:2 4:4 5:4; do \
	  face=$${config%%:*}; sources=$${config##*:}; \
	  echo "filter-lint: FACE=$$face SOURCES=$$sources"; \
	  verilator --lint-only -Wall -Wno-DECLFILENAME $(FILTER_TB)/lint.vlt $(FILTER_RTL) \
	    --top-module stage_filter -GFACE=$$face -GSOURCES=$$sources || exit 1; \
	done
	@echo "filter-lint: passed"

# The testbench also checks its own rule against the reference model.
$(FILTER_BUILD)/obj/filter_test: $(FILTER_RTL) $(FILTER_TB)/filter_bench.sv $(FILTER_TB)/filter_test.cpp \
                                 $(FILTER_MODEL) model/halo_model.hpp
	@echo "filter-test: building the testbench"
	@mkdir -p $(FILTER_BUILD)
	verilator --cc --exe --build -j 3 --top-module filter_bench -Mdir $(FILTER_BUILD)/obj \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/model" -LDFLAGS "$(abspath $(FILTER_MODEL))" $(FILTER_RTL) $(FILTER_TB)/filter_bench.sv \
	  $(CURDIR)/$(FILTER_TB)/filter_test.cpp -o filter_test > $(FILTER_BUILD)/build.log 2>&1 \
	  || { tail -30 $(FILTER_BUILD)/build.log; exit 1; }

# Stop at the first failing seed, because a broken filter can run each
# seed to its time-out. Each log keeps the full output of its seed.
filter-test: filter-lint $(FILTER_BUILD)/obj/filter_test
	@for seed in $(FILTER_SEEDS); do \
	  if $(FILTER_BUILD)/obj/filter_test --seed=$$seed > $(FILTER_BUILD)/seed$$seed.log 2>&1; then \
	    echo "filter-test: seed $$seed, $$(tail -1 $(FILTER_BUILD)/seed$$seed.log | sed 's/^filter test: //')"; \
	  else \
	    grep -E "ERROR|FAILED|time-out|stopping" $(FILTER_BUILD)/seed$$seed.log | head -20; \
	    echo "filter-test: FAILED on seed $$seed, log $(FILTER_BUILD)/seed$$seed.log"; exit 1; \
	  fi; \
	done; \
	echo "filter-test: passed on seeds $(FILTER_SEEDS)"

TEST_TARGETS += filter-test

# Plant a fault (face distance equal to R accepted) in a copy of the RTL
# and require the testbench to fail on it.
filter-fault: $(FILTER_RTL) $(FILTER_TB)/filter_bench.sv $(FILTER_TB)/filter_test.cpp $(FILTER_MODEL)
	@mkdir -p $(FILTER_BUILD)/fault
	sed 's/if (stage2_distance\[t\] >= width_stage3)/if (t == 0 ? stage2_distance[t] > width_stage3 : stage2_distance[t] >= width_stage3)/' \
	  rtl/core/stage_filter.sv > $(FILTER_BUILD)/fault/stage_filter.sv
	@! cmp -s rtl/core/stage_filter.sv $(FILTER_BUILD)/fault/stage_filter.sv \
	  || { echo "filter-fault: the planted fault did not apply"; exit 1; }
	@echo "filter-fault: building the testbench on the faulty copy"
	verilator --cc --exe --build -j 3 --top-module filter_bench -Mdir $(FILTER_BUILD)/fault/obj \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/model" -LDFLAGS "$(abspath $(FILTER_MODEL))" rtl/halo_pkg.sv rtl/core/filter_queue.sv $(FILTER_BUILD)/fault/stage_filter.sv \
	  $(FILTER_TB)/filter_bench.sv $(CURDIR)/$(FILTER_TB)/filter_test.cpp -o filter_test \
	  > $(FILTER_BUILD)/fault/build.log 2>&1 || { tail -30 $(FILTER_BUILD)/fault/build.log; exit 1; }
	@if $(FILTER_BUILD)/fault/obj/filter_test --seed=$(FILTER_SEED); then \
	  echo "filter-fault: FAILED, the testbench passed the planted fault"; exit 1; \
	else \
	  echo "filter-fault: passed, the testbench caught the planted fault"; \
	fi

TEST_TARGETS += filter-fault

# Four-state run of the z filter in Icarus: no unknown control output after
# reset while one step passes through.
filter-xcheck: $(FILTER_RTL) $(FILTER_TB)/filter_xcheck.sv
	@mkdir -p $(FILTER_BUILD)
	@rm -f $(FILTER_BUILD)/filter_xcheck
	@echo "filter-xcheck: compiling with iverilog"
	iverilog -g2012 -o $(FILTER_BUILD)/filter_xcheck -s filter_xcheck $(FILTER_RTL) $(FILTER_TB)/filter_xcheck.sv \
	  2>&1 | grep -v "sorry: constant selects in always_\* processes" || true
	@test -f $(FILTER_BUILD)/filter_xcheck || { echo "filter-xcheck: iverilog produced no image"; exit 1; }
	vvp -n $(FILTER_BUILD)/filter_xcheck | tee $(FILTER_BUILD)/filter_xcheck.log
	@grep -q "filter xcheck: passed" $(FILTER_BUILD)/filter_xcheck.log || { echo "filter-xcheck: FAILED"; exit 1; }

TEST_TARGETS += filter-xcheck

# Out-of-context timing of the z filter (SOURCES = 4, the largest) through
# scripts/ooc.sh, three seeds side by side. The filter is timed bare and
# inside a wrapper that registers every port, because out of context
# nextpnr does not time the paths from and to unregistered ports. Fails
# unless every run meets 133 MHz.
FILTER_OOC := $(FILTER_BUILD)/ooc

ooc-filter: $(FILTER_RTL) $(FILTER_TB)/filter_ooc_ports.sv scripts/ooc.sh
	@rm -rf $(FILTER_OOC)
	@mkdir -p $(FILTER_OOC)
	@for design in bare ports; do \
	  echo "ooc-filter: $$design z filter on seeds 1, 2 and 3"; \
	  if [ $$design = bare ]; then \
	    top="-P FACE=5 -P SOURCES=4 stage_filter"; files="$(FILTER_RTL)"; \
	  else \
	    top="filter_ooc_ports"; files="$(FILTER_RTL) $(FILTER_TB)/filter_ooc_ports.sv"; \
	  fi; \
	  for seed in 1 2 3; do \
	    out=$(FILTER_OOC)/$$design-seed$$seed; mkdir -p $$out; \
	    ( scripts/ooc.sh $$top $$out 133 $$seed $$files > $$out/run.log 2>&1; echo $$? > $$out/status ) & \
	  done; wait; \
	done
	@status=0; for design in bare ports; do \
	  for seed in 1 2 3; do \
	    out=$(FILTER_OOC)/$$design-seed$$seed; \
	    if [ $$seed = 1 ]; then echo "ooc-filter: $$design utilization"; \
	      sed -n '/^ooc: utilization/,/^ooc: clocks/p' $$out/run.log | grep -v "^ooc:"; fi; \
	    result=$$(sed -n '/^ooc: clocks/,$$p' $$out/run.log | grep "MHz" | head -1); \
	    echo "ooc-filter: $$design seed $$seed, exit $$(cat $$out/status 2>/dev/null || echo none):$$result"; \
	    [ "$$(cat $$out/status 2>/dev/null)" = 0 ] || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "ooc-filter: FAILED, 133 MHz not met on every run, see $(FILTER_OOC)"; exit 1; fi; \
	echo "ooc-filter: passed"

# Planted faults of the receive buffer testbench's checks of the snapshot
# port, the bank state, the statistics pulses and the kept bins. Each run
# changes what the checks see of one output and must fail with the named
# check's message.
RXBUF_PLANTS := snap_record:snapshot.read.of.bank snap_lost:not.answered \
                snap_hold:waited.*more.than.8 opened_pulse:bank_opened.pulses.for \
                bank_state:took.the.end.of.step overflow_pulse:overflow_count \
                broken_pulse:stat_broken.pulses.for.two bins_kept:bins.fell.without \
                bin_pointer:snapshot.read.of.pointer

.PHONY: rxbuf-planted

rxbuf-planted: $(CORE_BUILD)/tb_receive_buffer/sim
	@for entry in $(RXBUF_PLANTS); do \
	  plant=$${entry%%:*}; message=$${entry#*:}; log=$(CORE_BUILD)/rxbuf_plant_$$plant.log; \
	  echo "rxbuf-planted: running $$plant"; \
	  if timeout 120 $(CORE_BUILD)/tb_receive_buffer/sim +plant=$$plant > $$log 2>&1; then \
	    echo "rxbuf-planted: FAILED, the testbench passed the planted $$plant"; exit 1; \
	  fi; \
	  grep -q "^ERROR: .*$$message" $$log \
	    || { echo "rxbuf-planted: FAILED, $$plant did not fail its own check, log $$log"; exit 1; }; \
	  echo "rxbuf-planted: $$plant caught, $$(grep -m1 "^ERROR: .*$$message" $$log | cut -c1-100)"; \
	done
	@echo "rxbuf-planted: passed, every planted fault was caught"

TEST_TARGETS += rxbuf-planted
