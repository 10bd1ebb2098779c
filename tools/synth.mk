# Synthesis with gatesyn, slow corner

SYNTH_VT ?= R L
SYNTH_FLAGS = $(foreach vt,$(SYNTH_VT),-vt $(vt))
MEMORY ?= fakeregfile_128x64
MEMORY_LIB := $(PLATFORM_DIR)/lib/NLDM/$(MEMORY).lib
SYNTH_VERSION := $(shell gatesyn --version)

# Goal of the lane's build
# At 18 Gsym/s the estimate misses the lane's core clock on flop-to-port
# paths (lane_in_reset, reg_ack, word_valid), which the layout meets. The
# balanced goal spends area across the mapped logic for that miss, enough to
# start the frozen core at 59.3%, above the floorplan target's 58% +-1; the
# area goal pays less for it and starts the core at 58.7%. The high effort
# (56.9%) falls under the band. The 17 Gsym/s lane meets its clock and is
# built balanced.
LANE_GOAL := $(if $(filter 18g,$(GRADE)),area,balanced)

$(LANE_SYNTH)/inputs.sum: FORCE
	$(call content_sum,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,VT=$(SYNTH_VT) GOAL=$(LANE_GOAL) $(SYNTH_VERSION))

$(LANE_NETLIST): $(LANE_SYNTH)/inputs.sum
	gatesyn tools/synth.tcl eye_lane $(LANE_SYNTH) $(LANE_SDC) $(SYNTH_FLAGS) -goal $(LANE_GOAL) \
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
