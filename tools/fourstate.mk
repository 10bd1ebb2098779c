# Four-state reset check in poppy: the top RTL, then the top's final netlist

RESET_CHECK := $(BUILD)/checks/reset
RESET_SEEDS := 1 2 3
# The RTL's clock gate is the kit's cell, whose own model poppy reads.
RESET_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_MODELS := $(abspath $(RESET_CHECK))/models

# $(1) run name, $(2) file list, $(3) seed, $(4) more options
define reset_run
  log=$(RESET_CHECK)/$(1).log; \
  poppy sim -f $(2) --top reset_four_state_tb --threads $(THREADS) --seed $(3) $(4) > $$log 2>&1 || status=1; \
  grep -q '^RESET PASS' $$log || status=1; \
  echo "$(1): $$(grep -h 'samples,' $$log) $$(grep -h -m1 '^RESET\|ERROR' $$log)";
endef

.PHONY: check-reset
check-reset:
	@mkdir -p $(RESET_CHECK)
	@printf '%s\n' $(TOP_RTL) rtl/model/$(MEMORY).sv tests/reset_four_state_tb.sv > $(RESET_CHECK)/rtl.f
	@env BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) scripts/gate_models.sh $(RESET_MODELS) eye_lane travertine_eye
	@printf '%s\n' $(RESET_MODELS)/cells.v $(RESET_MODELS)/clock_gates.v $(abspath rtl/model/$(MEMORY).sv) \
	  $(RESET_MODELS)/eye_lane.v $(RESET_MODELS)/travertine_eye.v $(abspath tests/reset_four_state_tb.sv) > $(RESET_CHECK)/netlist.f
	@status=0; \
	$(foreach seed,$(RESET_SEEDS),$(call reset_run,rtl_seed_$(seed),$(RESET_CHECK)/rtl.f,$(seed),-v $(RESET_CELLS))) \
	$(call reset_run,netlist_seed_1,$(RESET_CHECK)/netlist.f,1,-DSCAN_STITCHED) \
	if [ $$status -eq 0 ]; then echo "PASS reset_four_state"; else echo "FAIL reset_four_state"; exit 1; fi
