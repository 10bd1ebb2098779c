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

# Equivalence of the top with ECO 1's patched RTL
# The golden is release 1.1.1's RTL, taken from its commit (tag v1.1.1), with ECO 1's patch.
# Releases up to 1.4 (8ebda12) ran these two targets in make signoff. The top's
# RTL has differed from that golden since the banks hold a late word's update
# (after release 1.4), so make signoff now proves each top's routed netlist
# against its own RTL (equiv-top-final), and these stay for the older releases.
TOP_EQUIV_COMMIT := 59294e8
TOP_EQUIV := $(abspath $(shell realpath -m $(BUILD)))/travertine_eye/equiv
TOP_EQUIV_RTL := $(TOP_EQUIV)_rtl
TOP_EQUIV_SYNTH := $(TOP_EQUIV)_synth
TOP_EQUIV_LIBS = $(EQUIV_LIBS) $(MEMORY_LIB)
TOP_REF_FLAGS = --top travertine_eye --blackbox eye_lane --threads $(THREADS) \
  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --lib $(MEMORY_LIB)

# Golden reference in FOLDER/in/golden: $(call top_golden,FOLDER)
define top_golden
	rm -rf $(1) && mkdir -p $(1)/in/golden $(1)/golden_rtl
	git archive $(TOP_EQUIV_COMMIT) design.json rtl eco/rtl.patch | tar -x -C $(1)/golden_rtl
	patch -p1 -F0 -s -d $(1)/golden_rtl < $(1)/golden_rtl/eco/rtl.patch
	cd $(1)/golden_rtl && gatesyn ref $(TOP_REF_FLAGS) \
	  --findings $(1)/in/golden/ref.findings -o $(1)/in/golden/ref.v \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') > $(1)/golden_ref.log 2>&1
endef

# Plain and tied runs of one job: $(call top_equiv_runs,FOLDER,JOB,CANDIDATE)
# Release 1.2 gates the clock of each memory port, so the plain run must end
# with a difference at the macros' rclk and wclk pins (exit 1). The tied run
# gets the candidate with those pins back on core_clk and must pass, which
# shows that nothing else differs.
define top_equiv_runs
	for run in plain tied; do \
	  mkdir -p $(1)/$$run && cp -r $(1)/in $(1)/$$run/in; \
	  sed "s|LIBERTY|[$(subst $(space),$(comma) ,$(foreach lib,$(TOP_EQUIV_LIBS),'$(lib)'))]|" $(2) > $(1)/$$run/job.yaml; \
	done
	sed -i -E 's/\.(rclk|wclk)\([^)]*\)/.\1(core_clk)/' $(1)/tied/in/candidate/$(3)
	cd $(1)/tied && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	tail -1 $(1)/tied/eqcheck.log
	cd $(1)/plain && status=0 && { eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; } && test $$status = 1 \
	  || { tail -20 eqcheck.log; exit 1; }
	grep -E "points that differ|Verdict" $(1)/plain/eqcheck.log
endef

# RTL against RTL
# eqcheck reads no word-level cells in a candidate, so Yosys lowers both
# references to its gate cells, and the candidate's x become 0.
.PHONY: equiv-top-rtl
equiv-top-rtl: $(TOP_EQUIV_RTL)/pass

$(TOP_EQUIV_RTL)/pass: $(TOP_RTL) tools/eqcheck_top.yaml
	$(call top_golden,$(TOP_EQUIV_RTL))
	mkdir -p $(TOP_EQUIV_RTL)/in/candidate
	gatesyn ref $(TOP_REF_FLAGS) --findings $(TOP_EQUIV_RTL)/in/candidate/ref.findings \
	  -o $(TOP_EQUIV_RTL)/in/candidate/ref.v $(TOP_RTL) > $(TOP_EQUIV_RTL)/candidate_ref.log 2>&1
	cd $(TOP_EQUIV_RTL)/in && yosys -q -l ../golden_gates.log -p "read_verilog -icells golden/ref.v; hierarchy -top travertine_eye; \
	  techmap; write_verilog -noexpr -noattr golden/gates.v"
	cd $(TOP_EQUIV_RTL)/in && yosys -q -l ../candidate_gates.log -p "read_verilog -icells candidate/ref.v; hierarchy -top travertine_eye; \
	  techmap; setundef -zero; write_verilog -noexpr -noattr candidate/gates.v"
	$(call top_equiv_runs,$(TOP_EQUIV_RTL),tools/eqcheck_top.yaml,gates.v)
	touch $@

# Synthesized netlist
.PHONY: equiv-top-synth
equiv-top-synth: $(TOP_EQUIV_SYNTH)/pass

$(TOP_EQUIV_SYNTH)/pass: $(TOP_NETLIST) tools/eqcheck_top_synth.yaml
	$(call top_golden,$(TOP_EQUIV_SYNTH))
	mkdir -p $(TOP_EQUIV_SYNTH)/in/candidate
	cp $(TOP_NETLIST) $(TOP_EQUIV_SYNTH)/in/candidate/net.v
	cp -r $(TOP_SYNTH)/stages $(TOP_EQUIV_SYNTH)/in/stages
	$(call top_equiv_runs,$(TOP_EQUIV_SYNTH),tools/eqcheck_top_synth.yaml,net.v)
	touch $@

# Equivalence of the top's routed netlist with its own RTL, in every
# configuration (make GRADE=... equiv-top-final). Both sides hold the same port clock gates,
# so the macros' rclk and wclk pins are compared as built and the one run must
# pass. Left to simulation at those pins: pulses that the RTL lacks (control
# rule off), the gates with test_mode asserted (held at 0 here), and what each
# register file does with the edges it gets, since the macros are boxes.
TOP_EQUIV_FINAL := $(TOP_EQUIV)_final
TOP_EQUIV_FINAL_NETLIST ?= $(BUILD)/travertine_eye/final.v

.PHONY: equiv-top-final
equiv-top-final: $(TOP_EQUIV_FINAL)/pass

# The stamp holds the netlist's content, so that a pass is never taken for
# another netlist named on the command line.
$(TOP_EQUIV_FINAL)/inputs.sum: $(TOP_EQUIV_FINAL_NETLIST) FORCE
	$(call content_sum,$(TOP_EQUIV_FINAL_NETLIST),)

# Tap and filler cells have no pins, so they are taken out of the netlist's
# copy, and no_guess then refuses anything else that eqcheck would drop.
$(TOP_EQUIV_FINAL)/pass: $(TOP_EQUIV_FINAL)/inputs.sum $(TOP_RTL) $(TOP_NETLIST) tools/eqcheck_top_final.yaml tools/drop_port.py
	rm -rf $(@D)/in $@ && mkdir -p $(@D)/in
	gatesyn ref $(TOP_REF_FLAGS) --remove-port scan_out \
	  --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(TOP_RTL) > $(@D)/ref.log 2>&1
	python3 tools/drop_port.py $(TOP_EQUIV_FINAL_NETLIST) scan_out $(@D)/in/net.v
	sed -i -E '/^ *(TAPCELL|FILLER)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' $(@D)/in/net.v
	cp -r $(TOP_SYNTH)/stages $(@D)/in/stages
	sed "s|LIBERTY|[$(subst $(space),$(comma) ,$(foreach lib,$(TOP_EQUIV_LIBS),'$(lib)'))]|" tools/eqcheck_top_final.yaml > $(@D)/job.yaml
	cd $(@D) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	tail -3 $(@D)/eqcheck.log
	touch $@
