# Synthesis with gatesyn, slow corner

SYNTH_VT ?= R L
SYNTH_FLAGS = $(foreach vt,$(SYNTH_VT),-vt $(vt))
MEMORY ?= fakeregfile_128x64
MEMORY_LIB := $(PLATFORM_DIR)/lib/NLDM/$(MEMORY).lib
SYNTH_VERSION := $(shell gatesyn --version)

$(LANE_SYNTH)/inputs.sum: FORCE
	$(call content_sum,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,VT=$(SYNTH_VT) $(SYNTH_VERSION))

$(LANE_NETLIST): $(LANE_SYNTH)/inputs.sum
	gatesyn tools/synth.tcl eye_lane $(LANE_SYNTH) $(LANE_SDC) $(SYNTH_FLAGS) \
	  $(LANE_RTL) > $(LANE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(LANE_SYNTH)/synth.log; exit 1; }
	grep -E "FLOW-04[012]|Warning" $(LANE_SYNTH)/synth.log || true

# The lane is hardened, so the top sees it as a black box.
$(TOP_SYNTH)/inputs.sum: FORCE
	$(call content_sum,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(MEMORY_LIB),VT=$(SYNTH_VT) $(SYNTH_VERSION))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sum
	gatesyn tools/synth.tcl travertine_eye $(TOP_SYNTH) $(TOP_SDC) $(SYNTH_FLAGS) \
	  -blackbox eye_lane -macro $(MEMORY_LIB) $(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	grep -E "FLOW-04[012]|Warning" $(TOP_SYNTH)/synth.log || true
