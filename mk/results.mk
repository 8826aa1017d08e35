# Every result outside CI, rebuilt from committed files

# The full-size runs take about four hours on 15 cores. They run one after
# another because each already uses several cores.
.PHONY: results
results:
	@echo "results: protocol models"
	$(MAKE) model
	@echo "results: out-of-context timing of every unit"
	$(MAKE) ooc-filter
	$(MAKE) ooc-core
	$(MAKE) ooc-rxbuf
	$(MAKE) ooc-snapshot
	$(MAKE) ooc-link
	$(MAKE) ooc-host
	$(MAKE) ooc-ctrl
	@echo "results: planted faults outside CI"
	$(MAKE) snapshot-fault
	$(MAKE) host-fault
	$(MAKE) host-rate-fault
	@echo "results: latency event model"
	$(MAKE) latency-model
	@echo "results: full-size testbench runs"
	$(MAKE) tb-full
	@echo "results: line coverage and the netlist smoke test"
	$(MAKE) coverage
	$(MAKE) netlist-smoke
	@echo "results: full place and route on four seeds"
	$(MAKE) full
	@echo "results: every full-size run finished"
