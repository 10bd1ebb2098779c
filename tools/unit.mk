# Unit test of the RF64 memory wrapper in poppy

UNIT_RF64 := $(BUILD)/checks/unit_rf64
UNIT_RF64_SEED := 1
UNIT_RF64_WRAPPER := rtl/top/rf64/sram_1r1w_128x64.sv
UNIT_RF64_INVERTED := $(UNIT_RF64)/sram_1r1w_128x64_inverted.sv
UNIT_RF64_SOURCES := rtl/common/clock_gate.sv rtl/model/fakeregfile_64x64.sv rtl/model/fakeregfile_128x64.sv
UNIT_RF64_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(1) run name, $(2) wrapper
define unit_rf64_run
  poppy sim --timescale 1ns/1ps $(UNIT_RF64_SOURCES) $(2) tests/sram_rf64_tb.sv -v $(UNIT_RF64_CELLS) \
    --top sram_rf64_tb --threads 1 +seed=$(UNIT_RF64_SEED) > $(UNIT_RF64)/$(1).log 2>&1
endef

# The second run swaps the read-data select's halves and must fail on rdata,
# so that every run also shows the test catching a wrong select.
.PHONY: unit-rf64
unit-rf64:
	@mkdir -p $(UNIT_RF64)
	@sed -E 's/(assign rdata = read_half \? )rdata_high : rdata_low;/\1rdata_low : rdata_high;/' \
	  $(UNIT_RF64_WRAPPER) > $(UNIT_RF64_INVERTED)
	@status=0; \
	if cmp -s $(UNIT_RF64_WRAPPER) $(UNIT_RF64_INVERTED); then echo "inverted: the select line was not found"; status=1; fi; \
	$(call unit_rf64_run,wrapper,$(UNIT_RF64_WRAPPER)) || status=1; \
	tail -n 1 $(UNIT_RF64)/wrapper.log | grep -q '^PASS sram_rf64' || status=1; \
	echo "wrapper: $$(tail -n 1 $(UNIT_RF64)/wrapper.log)"; \
	if $(call unit_rf64_run,inverted,$(UNIT_RF64_INVERTED)); then status=1; fi; \
	tail -n 1 $(UNIT_RF64)/inverted.log | grep -q '^FAIL sram_rf64 seed [0-9]*: [1-9][0-9]* rdata mismatches' || status=1; \
	echo "inverted select: $$(tail -n 1 $(UNIT_RF64)/inverted.log)"; \
	if [ $$status -eq 0 ]; then echo "PASS unit-rf64"; else echo "FAIL unit-rf64"; exit 1; fi

# Directed tests of the top from its ports in poppy, one a fault of release
# 1.4 or a hazard of the lane register port. RTL_ROOT points them at another
# checkout's RTL, such as a release's worktree, to show that each fails there.
RTL_ROOT ?= .
DIRECTED := $(BUILD)/checks/directed
DIRECTED_TESTS := late_count overflow_core_reset peak_fill_core_reset lane_reset_release withdrawn_access
DIRECTED_SOURCES = $(addprefix $(RTL_ROOT)/,$(TOP_RTL) rtl/model/$(MEMORY).sv)
DIRECTED_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Mutants of this checkout's RTL, each caught by one test: the owned flag
# kept when a cfg reset withdraws an access, and the CTLE reset tail stuck low
DIRECTED_OWNED_SED := /end else if \(finish \|\| !reg_req\) begin/{n;s/owned <= 1'b0;/owned <= 1'b1;/}
DIRECTED_TAIL_SED := s/rst_tail <= rst;/rst_tail <= 1'b0;/

# $(1) log name, $(2) test, $(3) sources
define directed_run
  poppy sim --timescale 1ns/1ps $(3) -v $(DIRECTED_CELLS) -I tests tests/$(2)_tb.sv \
    --top $(2)_tb --threads 1 > $(DIRECTED)/$(1).log 2>&1
endef

# $(1) name, $(2) file, $(3) test, $(4) sed script. The copy must differ from
# the file and the test must print its FAIL line.
define directed_mutant
  mutant=$(DIRECTED)/$(1)_$(notdir $(2)); \
  sed -E "$(4)" $(2) > $$mutant; \
  if cmp -s $(2) $$mutant; then \
    echo "mutant $(1): the line was not found in $(2)"; status=1; \
  else \
    $(call directed_run,$(1),$(3),$(patsubst $(2),$$mutant,$(TOP_RTL)) rtl/model/$(MEMORY).sv) || true; \
    result=$$(grep -E "^(PASS|FAIL) $(3)\b" $(DIRECTED)/$(1).log | tail -n 1 || true); \
    echo "mutant $(1): $${result:-no result, see $(DIRECTED)/$(1).log}"; \
    case "$$result" in "FAIL $(3): "*) ;; *) status=1 ;; esac; \
  fi;
endef

.PHONY: unit-directed
unit-directed:
	@mkdir -p $(DIRECTED)
	@status=0; \
	for test in $(DIRECTED_TESTS); do \
	  log=$(DIRECTED)/$$test.log; \
	  $(call directed_run,$${test},$${test},$(DIRECTED_SOURCES)) || status=1; \
	  result=$$(grep -E "^(PASS|FAIL) $$test\b" $$log | tail -n 1 || true); \
	  echo "$$test: $${result:-no result, see $$log}"; \
	  [ "$$result" = "PASS $$test" ] || status=1; \
	done; \
	$(call directed_mutant,owned_kept,rtl/lane/lane_settings.sv,withdrawn_access,$(DIRECTED_OWNED_SED)) \
	$(call directed_mutant,rst_tail_low,rtl/lane/lane_ctle.sv,lane_reset_release,$(DIRECTED_TAIL_SED)) \
	if [ $$status -eq 0 ]; then echo "PASS unit-directed"; else echo "FAIL unit-directed"; exit 1; fi
