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

# Out-of-context timing of the x receive buffer (READERS = 5, the largest)
# with its bins, through scripts/ooc.sh on seeds 1, 2 and 3 side by side.
# The wrapper registers every port. Fails unless every seed meets 133 MHz.
RXBUF_OOC := $(FILTER_BUILD)/ooc-rxbuf
RXBUF_OOC_FILES := rtl/halo_pkg.sv rtl/core/rxbuf_bins.sv rtl/core/receive_buffer.sv \
                   tb/unit/core/receive_buffer_ooc_ports.sv

.PHONY: ooc-rxbuf

ooc-rxbuf: $(RXBUF_OOC_FILES) scripts/ooc.sh
	@rm -rf $(RXBUF_OOC)
	@mkdir -p $(RXBUF_OOC)
	@echo "ooc-rxbuf: x receive buffer with bins on seeds 1, 2 and 3"
	@for seed in 1 2 3; do \
	  out=$(RXBUF_OOC)/seed$$seed; mkdir -p $$out; \
	  ( scripts/ooc.sh -P FACE=0 -P READERS=5 receive_buffer_ooc_ports $$out 133 $$seed $(RXBUF_OOC_FILES) \
	      > $$out/run.log 2>&1; echo $$? > $$out/status ) & \
	done; wait
	@status=0; for seed in 1 2 3; do \
	  out=$(RXBUF_OOC)/seed$$seed; \
	  if [ $$seed = 1 ]; then echo "ooc-rxbuf: utilization"; \
	    sed -n '/^ooc: utilization/,/^ooc: clocks/p' $$out/run.log | grep -v "^ooc:"; fi; \
	  result=$$(sed -n '/^ooc: clocks/,$$p' $$out/run.log | grep "MHz" | head -1); \
	  echo "ooc-rxbuf: seed $$seed, exit $$(cat $$out/status 2>/dev/null || echo none):$$result"; \
	  [ "$$(cat $$out/status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "ooc-rxbuf: FAILED, 133 MHz not met on every seed, see $(RXBUF_OOC)"; exit 1; fi; \
	echo "ooc-rxbuf: passed"

# Cells of one receive buffer for each face kind, with and without its bins,
# and of the x buffer with one and three readers, from synth_ecp5 of the
# registered wrapper. The differences give the cost of a reader and of the
# bins.
RXBUF_COST := $(FILTER_BUILD)/rxbuf-cost
RXBUF_COST_CASES := x5-bins:0:5:1 x5:0:5:0 x3:0:3:0 x1:0:1:0 y3-bins:2:3:1 y3:2:3:0 z1-bins:4:1:1 z1:4:1:0

.PHONY: rxbuf-cost

rxbuf-cost: $(RXBUF_OOC_FILES)
	@mkdir -p $(RXBUF_COST)
	@echo "rxbuf-cost: synthesizing $(words $(RXBUF_COST_CASES)) cases, three at a time"
	@printf '%s\n' $(RXBUF_COST_CASES) | xargs -P 3 -I{} sh -c 'case={}; name=$${case%%:*}; rest=$${case#*:}; \
	  face=$${rest%%:*}; rest=$${rest#*:}; readers=$${rest%%:*}; bins=$${rest#*:}; \
	  yosys -q -l $(RXBUF_COST)/$$name.log -p "read_slang --top receive_buffer_ooc_ports -G FACE=$$face \
	    -G READERS=$$readers -G BINS=$$bins $(RXBUF_OOC_FILES)" \
	    -p "synth_ecp5 -top receive_buffer_ooc_ports" -p "tee -q -o $(RXBUF_COST)/$$name.stat stat" >/dev/null 2>&1 \
	  || echo "rxbuf-cost: synthesis of $$name failed"'
	@printf 'rxbuf-cost: %-8s %6s %6s %6s %6s\n' case LUT4 CCU2C FF DP16KD
	@status=0; for entry in $(RXBUF_COST_CASES); do name=$${entry%%:*}; \
	  cells() { grep -E "^ +[0-9]+ +$$1$$" $(RXBUF_COST)/$$name.stat | awk '{print $$1}'; }; \
	  lut=$$(cells LUT4); [ -n "$$lut" ] || { echo "rxbuf-cost: no LUT4 count for $$name"; status=1; continue; }; \
	  printf 'rxbuf-cost: %-8s %6s %6s %6s %6s\n' $$name $$lut "$$(cells CCU2C)" "$$(cells TRELLIS_FF)" "$$(cells DP16KD)"; \
	done; exit $$status
