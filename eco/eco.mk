# ECO 1 sources: the frozen RTL and testbench with the ECO's patches applied

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_DESIGN := $(ECO1)/design.json
ECO1_PATCHES ?= eco/rtl.patch $(wildcard eco/tb.patch)
ECO1_INPUTS = $(sort $(shell find rtl tb -type f)) design.json $(ECO1_PATCHES) scripts/eco_sources.py

.PHONY: eco-sources
eco-sources: $(ECO1_DESIGN)

$(ECO1)/inputs.sum: FORCE
	$(call content_sum,$(ECO1_INPUTS),$(ECO1_PATCHES))

# Every hunk must apply exactly, without fuzz, so that a patch that no longer
# matches the frozen sources fails here rather than building something else.
$(ECO1_DESIGN): $(ECO1)/inputs.sum
	rm -rf $@ $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	for patch_file in $(ECO1_PATCHES); do \
	  echo "patch $$patch_file"; \
	  patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file; \
	done
	python3 scripts/eco_sources.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

# Layout picture of the ECO's routed top
doc/images/travertine_eye_eco1_routed.png: $(ECO1)/final.def flow/image.tcl
	@mkdir -p doc/images $(ECO1)/logs
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(abspath $(ECO1)) STAGE=final \
	  IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  MACRO_LEFS="$(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/image.tcl > $(ECO1)/logs/image_final.log 2>&1

# Own checks and hand-off views on the ECO's database
# build/eco1/tree is a build folder whose top is the ECO's: the top's final
# files are the ECO's, and everything else links to the release's build. Each
# step makes the links again and keeps the tree's checks and views. The
# release's own-check and view rules then run on it unchanged, with the
# patched RTL for the RTL half of the four-state reset check. -o holds every
# final database and partition view as it is, so that no layout stage can be
# remade from there.
ECO1_TREE := $(ECO1)/tree
ECO1_FINAL := final.odb final.def final.v final.spef final.gds
ECO1_HOLD = $(foreach level,eye_lane travertine_eye,$(foreach file,$(ECO1_FINAL),-o $(ECO1_TREE)/$(level)/$(file))) \
  $(foreach file,$(LANE_ABSTRACT) $(LANE_MODEL_SLOW) $(LANE_MODEL_FAST) $(LANE_MODEL_TYPICAL) $(LANE_SHIFT_MODELS) \
    $(LANE_LAYOUT_MODEL_SLOW) $(LANE_LAYOUT_MODEL_FAST),\
    -o $(patsubst $(BUILD)/%,$(ECO1_TREE)/%,$(file)))
ECO1_SUB_ARGS = BUILD=$(ECO1_TREE) $(ECO1_HOLD)

.PHONY: eco-tree eco-own-checks eco-views
eco-tree: $(ECO1)/final.gds
	mkdir -p $(ECO1_TREE)/travertine_eye
	ln -sfn $(abspath $(LANE_BUILD)) $(ECO1_TREE)/eye_lane
	for file in $(abspath $(TOP_BUILD))/*; do ln -sfn $$file $(ECO1_TREE)/travertine_eye/; done
	for file in $(ECO1_FINAL); do ln -sfn $(abspath $(ECO1))/$$file $(ECO1_TREE)/travertine_eye/$$file; done

eco-own-checks: eco-tree
	$(MAKE) $(ECO1_SUB_ARGS) TOP_RTL="$(call json_list,$(ECO1_DESIGN),files)" -k own-checks

eco-views: eco-tree
	$(MAKE) $(ECO1_SUB_ARGS) views-top

# ECO 2: ECO 1's flops on scan chain 0 (tools/eco2.mk makes the layout)
# build/eco2/tree is the release's build with ECO 2's final files as the
# top's, as build/eco1/tree is for ECO 1. The function is ECO 1's, so the
# four-state reset check reads ECO 1's patched RTL, and the scan shift check
# must see each of ECO 1's 32 flops holding shifted bits.
ECO2_TREE := $(BUILD)/eco2/tree
ECO2_HOLD = $(foreach level,eye_lane travertine_eye,$(foreach file,$(ECO1_FINAL),-o $(ECO2_TREE)/$(level)/$(file))) \
  $(foreach file,$(LANE_ABSTRACT) $(LANE_MODEL_SLOW) $(LANE_MODEL_FAST) $(LANE_MODEL_TYPICAL) $(LANE_SHIFT_MODELS) \
    $(LANE_LAYOUT_MODEL_SLOW) $(LANE_LAYOUT_MODEL_FAST),\
    -o $(patsubst $(BUILD)/%,$(ECO2_TREE)/%,$(file)))
ECO2_SUB_ARGS = BUILD=$(ECO2_TREE) $(ECO2_HOLD)
ECO2_SCAN_PROBE := u_bank_lane[0-3]_pos[0-3]\.(count_refused|saturated)\W_DFF_P_

.PHONY: eco2-tree eco2-own-checks eco2-views
eco2-tree: $(BUILD)/eco2/final.gds
	mkdir -p $(ECO2_TREE)/travertine_eye
	ln -sfn $(abspath $(LANE_BUILD)) $(ECO2_TREE)/eye_lane
	for file in $(abspath $(TOP_BUILD))/*; do ln -sfn $$file $(ECO2_TREE)/travertine_eye/; done
	for file in $(ECO1_FINAL); do ln -sfn $(abspath $(BUILD)/eco2)/$$file $(ECO2_TREE)/travertine_eye/$$file; done

eco2-own-checks: eco2-tree
	$(MAKE) $(ECO2_SUB_ARGS) TOP_RTL="$(call json_list,$(ECO1_DESIGN),files)" SCAN_PROBE='$(ECO2_SCAN_PROBE)' -k own-checks

# The hand-off views of ECO 2's top, with the chain order that ATPG reads:
# the top's chains, each partition's chain as one line, and the partition's
# own chains beside them.
eco2-views: eco2-tree
	$(MAKE) $(ECO2_SUB_ARGS) views-top
	python3 scripts/scan_chains.py $(ECO2_TREE)/travertine_eye/final.v --lane $(LANE_BUILD)/final.v \
	  --list $(ECO2_TREE)/views/travertine_eye/travertine_eye_scan_chains.txt
	python3 scripts/scan_chains.py $(LANE_BUILD)/final.v --list $(ECO2_TREE)/views/travertine_eye/eye_lane_scan_chains.txt

# Layout picture of ECO 2's routed top
doc/images/travertine_eye_eco2_routed.png: $(BUILD)/eco2/final.def flow/image.tcl
	@mkdir -p doc/images $(BUILD)/eco2/logs
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(abspath $(BUILD)/eco2) STAGE=final \
	  IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  MACRO_LEFS="$(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/image.tcl > $(BUILD)/eco2/logs/image_final.log 2>&1
