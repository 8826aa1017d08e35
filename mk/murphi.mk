# Protocol models in Murphi, run outside CI, and their cases on the RTL

MURPHI_BUILD := $(BUILD)/murphi
MURPHI_RUN   := formal/murphi/run_models.sh $(MURPHI_BUILD)

# Each verifier uses MODEL_THREADS threads, every core when it is 0 or
# unset, so the models run one after another even under -j.
.PHONY: model model-link model-link_pipeline model-close
model:
	$(MURPHI_RUN) formal/murphi/link.m
	$(MURPHI_RUN) formal/murphi/link_pipeline.m
	$(MURPHI_RUN) formal/murphi/close.m
	@echo "make model: all protocol models passed (link, link_pipeline, close)"

model-link:
	$(MURPHI_RUN) formal/murphi/link.m

model-link_pipeline:
	$(MURPHI_RUN) formal/murphi/link_pipeline.m

model-close:
	$(MURPHI_RUN) formal/murphi/close.m

# Counterexample cases of the pipeline model, replayed cycle by cycle on the
# protocol block. Each must pass on the RTL and fail on a copy of the RTL
# with the model's fault planted in it.
PIPELINE_BUILD   := $(BUILD)/link-pipeline
PIPELINE_VFLAGS  := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1
PIPELINE_TB      := sim/ecp5/PDPW16KD.v tb/unit/link/tb_link_pipeline.sv
PIPELINE_CASES   := tests/cases/protocol/link_pipeline_timeout_at_frame_end.txt \
                    tests/cases/protocol/link_pipeline_rewind_at_start.txt \
                    tests/cases/protocol/link_pipeline_rewind_at_increment.txt

# build the replay bench on one copy of the protocol block: directory, source
define pipeline_bench
	@mkdir -p $(1)
	@verilator $(PIPELINE_VFLAGS) --top-module tb_link_pipeline -Mdir $(1)/obj -o sim \
	  $(2) $(PIPELINE_TB) >$(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# plant one fault by a text change and expect the case to fail: name, case, from, to
comma := ,
define pipeline_plant
	@echo "link-pipeline-plant: $(1) on $(notdir $(2))"
	@mkdir -p $(PIPELINE_BUILD)/$(1)
	@sed 's/$(3)/$(4)/' rtl/link/link_protocol.sv > $(PIPELINE_BUILD)/$(1)/link_protocol.sv
	@! cmp -s rtl/link/link_protocol.sv $(PIPELINE_BUILD)/$(1)/link_protocol.sv || \
	  { echo "link-pipeline-plant: the line of $(1) is gone"; exit 1; }
	$(call pipeline_bench,$(PIPELINE_BUILD)/$(1),$(PIPELINE_BUILD)/$(1)/link_protocol.sv)
	@if $(PIPELINE_BUILD)/$(1)/obj/sim +scenario=$(2) > $(PIPELINE_BUILD)/$(1)/run.log 2>&1; then \
	  tail -3 $(PIPELINE_BUILD)/$(1)/run.log; echo "link-pipeline-plant: $(1) not caught"; exit 1; fi
	@grep -m 2 "FAIL" $(PIPELINE_BUILD)/$(1)/run.log
endef

.PHONY: link-pipeline-cases link-pipeline-plant
link-pipeline-cases:
	@echo "link-pipeline-cases: building the replay bench"
	$(call pipeline_bench,$(PIPELINE_BUILD)/rtl,rtl/link/link_protocol.sv)
	@for scenario in $(PIPELINE_CASES); do \
	  echo "link-pipeline-cases: $$scenario"; \
	  $(PIPELINE_BUILD)/rtl/obj/sim +scenario=$$scenario > $(PIPELINE_BUILD)/rtl/run.log 2>&1; \
	  status=$$?; grep -E "^tb_link_pipeline: (FAIL|PASS|[0-9]+ cycles)" $(PIPELINE_BUILD)/rtl/run.log; \
	  test $$status -eq 0 && grep -q "tb_link_pipeline: PASS" $(PIPELINE_BUILD)/rtl/run.log || exit 1; \
	done
	@echo "link-pipeline-cases: all cases passed"

link-pipeline-plant:
	$(call pipeline_plant,timeout_unseen,tests/cases/protocol/link_pipeline_timeout_at_frame_end.txt,timed_out ? rx_ack_ahead != 6'\''d0 : pointer_ahead < rx_ack_ahead,pointer_ahead < rx_ack_ahead)
	$(call pipeline_plant,select_not_cancelled,tests/cases/protocol/link_pipeline_rewind_at_start.txt,send_data_frame \&\& !(apply \&\& rewind),send_data_frame)
	$(call pipeline_plant,increment_wins,tests/cases/protocol/link_pipeline_rewind_at_increment.txt,if (apply \&\& rewind) pointer,if (apply \&\& rewind \&\& !select_pending) pointer)
	$(call pipeline_plant,slot_shift,tests/cases/protocol/link_pipeline_timeout_at_frame_end.txt,{next\[2:0\]$(comma),{3'\''(next[2:0] + 3'\''d1)$(comma))
	@echo "link-pipeline-plant: every planted fault caught"

TEST_TARGETS += link-pipeline-cases link-pipeline-plant
