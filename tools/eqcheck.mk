# Equivalence of the lane's netlists with its RTL, by eqcheck

# eqcheck refuses paths through a link, so it runs in the real build folder.
LANE_EQUIV := $(abspath $(shell realpath -m $(BUILD)))/eye_lane/equiv
LANE_EQUIV_NETLIST ?= $(LANE_PLACED_NETLIST)
LANE_EQUIV_FINAL := $(LANE_EQUIV)_final
LANE_EQUIV_FINAL_NETLIST ?= $(BUILD)/eye_lane/final.v
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
comma := ,
empty :=
space := $(empty) $(empty)

# Proof of one netlist in its own folder: $(call lane_equiv,FOLDER,NETLIST,JOB)
# The scan outputs are stitched in the layout only, so both sides lose them.
define lane_equiv
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top eye_lane --remove-port scan_out --threads $(THREADS) \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(LANE_RTL) > $(1)/ref.log 2>&1
	python3 tools/drop_port.py $(2) scan_out $(1)/in/net.v
	cp -r $(LANE_SYNTH)/stages $(1)/in/stages
	sed "s|LIBERTY|[$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]|" $(3) > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	tail -3 $(1)/eqcheck.log
endef

# Placed netlist, as CI runs it
.PHONY: equiv-lane
equiv-lane: $(LANE_EQUIV)/pass

$(LANE_EQUIV)/pass: $(LANE_EQUIV_NETLIST) $(LANE_NETLIST) tools/eqcheck_lane.yaml tools/drop_port.py
	$(call lane_equiv,$(LANE_EQUIV),$(LANE_EQUIV_NETLIST),tools/eqcheck_lane.yaml)
	touch $@

# Routed netlist
.PHONY: equiv-lane-final
equiv-lane-final: $(LANE_EQUIV_FINAL)/pass

$(LANE_EQUIV_FINAL)/pass: $(LANE_EQUIV_FINAL_NETLIST) $(LANE_NETLIST) tools/eqcheck_lane.yaml tools/drop_port.py
	$(call lane_equiv,$(LANE_EQUIV_FINAL),$(LANE_EQUIV_FINAL_NETLIST),tools/eqcheck_lane.yaml)
	touch $@
