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
