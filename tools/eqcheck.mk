# Equivalence of the lane's placed netlist with its RTL, by eqcheck

# eqcheck refuses paths through a link, so it runs in the real build folder.
LANE_EQUIV := $(abspath $(shell realpath -m $(BUILD)))/eye_lane/equiv
LANE_EQUIV_NETLIST ?= $(LANE_PLACED_NETLIST)
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv-lane
equiv-lane: $(LANE_EQUIV)/pass

# The scan outputs are stitched in the layout only, so both sides lose them.
$(LANE_EQUIV)/pass: $(LANE_EQUIV_NETLIST) $(LANE_NETLIST) tools/eqcheck_lane.yaml tools/drop_port.py
	rm -rf $(LANE_EQUIV) && mkdir -p $(LANE_EQUIV)/in
	gatesyn ref --top eye_lane --remove-port scan_out --threads $(THREADS) \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --findings $(LANE_EQUIV)/in/ref.findings -o $(LANE_EQUIV)/in/ref.v $(LANE_RTL) > $(LANE_EQUIV)/ref.log 2>&1
	python3 tools/drop_port.py $(LANE_EQUIV_NETLIST) scan_out $(LANE_EQUIV)/in/net.v
	cp -r $(LANE_SYNTH)/stages $(LANE_EQUIV)/in/stages
	sed "s|LIBERTY|[$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]|" tools/eqcheck_lane.yaml > $(LANE_EQUIV)/job.yaml
	cd $(LANE_EQUIV) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	tail -3 $(LANE_EQUIV)/eqcheck.log
	touch $@
