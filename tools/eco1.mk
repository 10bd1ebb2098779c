# ECO 1: the patched top synthesized with gatesyn as the release's top, the
# functional patch, and the layout run in laypnr on the release's database

# eco/eco.mk is read after this file, so its folder names are spelt out here.
ECO1_SYNTH := $(BUILD)/eco1/synth
ECO1_NETLIST := $(ECO1_SYNTH)/travertine_eye.v

.PHONY: eco-synth
eco-synth: $(ECO1_NETLIST)

# The patched file list is read when the recipe runs, after eco-sources has
# written it, so the stamp follows the patched sources and not the frozen ones.
$(ECO1_SYNTH)/inputs.sum: FORCE $(BUILD)/eco1/design.json
	$(call content_sum,$(call json_list,$(ECO1_DESIGN),files) $(TOP_SDC) tools/synth.tcl $(MEMORY_LIB),VT=$(SYNTH_VT) $(SYNTH_VERSION))

$(ECO1_NETLIST): $(ECO1_SYNTH)/inputs.sum
	gatesyn tools/synth.tcl travertine_eye $(ECO1_SYNTH) $(TOP_SDC) $(SYNTH_FLAGS) \
	  -blackbox eye_lane -macro $(MEMORY_LIB) $(call json_list,$(ECO1_DESIGN),files) > $(ECO1_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	grep -E "FLOW-04[012]|Warning" $(ECO1_SYNTH)/synth.log || true

# Functional patch: the new registers' cones and the changed endpoints,
# written as odb edits on the release's routed database
ECO1_PATCH := $(BUILD)/eco1/patch
ECO1_PATCH_INPUTS = scripts/eco_patch.py $(TOP_NETLIST) $(ECO1_NETLIST) $(TOP_BUILD)/final.v
ECO1_LEFS = $(CELL_LEFS) $(MEMORY_LEF) $(LANE_ABSTRACT)
ECO1_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)

# The release's netlists are summed, not made prerequisites, so that no stage
# of the release can run from here.
$(ECO1_PATCH)/inputs.sum: FORCE $(ECO1_NETLIST)
	$(call content_sum,$(ECO1_PATCH_INPUTS),$(shell z3 --version))

$(ECO1_PATCH)/edits.tcl: $(ECO1_PATCH)/inputs.sum
	python3 scripts/eco_patch.py --old $(TOP_NETLIST) --new $(ECO1_NETLIST) --final $(TOP_BUILD)/final.v \
	  --lef $(ECO1_LEFS) --liberty $(ECO1_LIBERTY) --ignore 'scan_out*' \
	  --tcl $@.new --summary $(ECO1_PATCH)/summary.txt > $(ECO1_PATCH)/patch.log 2>&1 \
	  || { tail -20 $(ECO1_PATCH)/patch.log; exit 1; }
	mv $@.new $@
	cat $(ECO1_PATCH)/patch.log

# ECO layout run on a copy of the release's final database, in laypnr
ECO1_VARS = $(TOP_CORNER_VARS) START=$(abspath $(TOP_BUILD))/final.odb EDITS=$(abspath $(ECO1_PATCH))/edits.tcl \
  PNR_ROUTE_THREADS=$(PNR_ROUTE_THREADS)

$(BUILD)/eco1/stamps/final.sum: FORCE $(ECO1_PATCH)/edits.tcl
	$(call content_sum,$(ECO1_PATCH)/edits.tcl $(TOP_BUILD)/final.odb $(TOP_CORNER_INPUTS) $(LANE_REPORT) \
	  flow/travertine_eye_eco1.tcl flow/scan_twins.tcl flow/travertine_eye_report.tcl flow/travertine_eye_clock_report.tcl,\
	  -threads $(PNR_THREADS) PNR_ROUTE_THREADS=$(PNR_ROUTE_THREADS) $(PNR_VERSION) PLATFORM_DIR=$(PLATFORM_DIR))

$(BUILD)/eco1/final.odb: $(BUILD)/eco1/stamps/final.sum
	$(call pnr_run,$(ECO1),travertine_eye_eco1.tcl,eco1,$(ECO1_VARS))

$(BUILD)/eco1/final.def $(BUILD)/eco1/final.v: $(BUILD)/eco1/final.odb

# GDS as the release's merge, run in the ECO's folder
$(BUILD)/eco1/stamps/gds.sum: FORCE $(BUILD)/eco1/final.def
	$(call content_sum,$(ECO1)/final.def $(LANE_GDS) $(MEMORY_LEF) $(LANE_ABSTRACT) flow/travertine_eye_gds.py,$(KLAYOUT_VERSION))

$(BUILD)/eco1/final.gds: $(BUILD)/eco1/stamps/gds.sum
	@mkdir -p $(ECO1)/logs
	@echo "klayout travertine_eye_gds.py -> $(ECO1)/logs/gds.log"
	@cd $(ECO1) && $(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(CELL_LEFS) $(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
	  -rd cell_gds="$(CELL_GDS) $(abspath $(LANE_GDS))" -rd design=travertine_eye \
	  -rd in_def=$(abspath $(ECO1))/final.def -rd out_gds=$(abspath $@) \
	  -r $(CURDIR)/flow/travertine_eye_gds.py > logs/gds.log 2>&1 || { tail -n 20 logs/gds.log; exit 1; }

.PHONY: eco-patch eco-route eco-bank-paths
eco-patch: $(ECO1_PATCH)/edits.tcl
eco-route: $(BUILD)/eco1/final.gds

# Worst bank paths of the ECO's database, as bank-paths reports the release's
eco-bank-paths: $(BUILD)/eco1/final.odb
	$(call pnr_run,$(ECO1),travertine_eye_bank_paths.tcl,bank_paths_final,$(TOP_CORNER_VARS) STAGE=final)
	@head -n 6 $(ECO1)/reports/bank_paths_final.rpt
