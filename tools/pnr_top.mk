# Top from scan swap to GDS with laypnr; GDS merge with KLayout, picture with openroad

PNR_ROUTE_THREADS ?= 4
LANE_GDS := $(LANE_BUILD)/final.gds
LANE_REPORT := $(LANE_BUILD)/reports/final.rpt

TOP_CORNER_VARS = $(TOP_VARS) LANE_MODEL_SLOW=$(abspath $(LANE_LAYOUT_MODEL_SLOW)) LANE_MODEL_FAST=$(abspath $(LANE_LAYOUT_MODEL_FAST)) \
  LANE_REPORT=$(abspath $(LANE_REPORT))
TOP_CORNER_SCRIPTS := flow/travertine_eye_corners.tcl
TOP_CORNER_INPUTS = $(TOP_SDC) $(TOP_MACRO_VIEWS) $(LANE_LAYOUT_MODEL_FAST) $(TOP_CORNER_SCRIPTS)

.PHONY: stitch-top clock-top repair-top route-top gds-top

# The top's clock report reads the partition's insertion delay from this
# report, which the partition's final stage writes.
$(LANE_REPORT): $(LANE_BUILD)/final.odb

$(TOP_STAMPS)/gpl.sum: FORCE $(TOP_BUILD)/scan.odb $(TOP_SDC) $(TOP_MACRO_VIEWS) flow/travertine_eye_global_place.tcl flow/libraries.tcl
	$(call pnr_sum)

$(TOP_BUILD)/gpl.odb: $(TOP_STAMPS)/gpl.sum
	$(call pnr_run,$(TOP_BUILD),travertine_eye_global_place.tcl,gpl,$(TOP_VARS))

$(TOP_STAMPS)/stitch.sum: FORCE $(TOP_BUILD)/gpl.odb $(TOP_SDC) $(TOP_MACRO_VIEWS) flow/travertine_eye_stitch.tcl flow/libraries.tcl
	$(call pnr_sum)

$(TOP_BUILD)/stitch.odb: $(TOP_STAMPS)/stitch.sum
	$(call pnr_run,$(TOP_BUILD),travertine_eye_stitch.tcl,stitch,$(TOP_VARS))

$(TOP_STAMPS)/clock.sum: FORCE $(TOP_BUILD)/stitch.odb $(TOP_CORNER_INPUTS) $(LANE_REPORT) \
  flow/travertine_eye_clock.tcl flow/travertine_eye_clock_report.tcl
	$(call pnr_sum)

$(TOP_BUILD)/clock.odb: $(TOP_STAMPS)/clock.sum
	$(call pnr_run,$(TOP_BUILD),travertine_eye_clock.tcl,clock,$(TOP_CORNER_VARS))

$(TOP_STAMPS)/repair.sum: FORCE $(TOP_BUILD)/clock.odb $(TOP_CORNER_INPUTS) flow/travertine_eye_repair.tcl flow/travertine_eye_report.tcl
	$(call pnr_sum)

$(TOP_BUILD)/repair.odb: $(TOP_STAMPS)/repair.sum
	$(call pnr_run,$(TOP_BUILD),travertine_eye_repair.tcl,repair,$(TOP_CORNER_VARS))

$(TOP_STAMPS)/shift_hold.sum: FORCE $(TOP_BUILD)/repair.odb $(TOP_CORNER_INPUTS) flow/travertine_eye_shift_hold.tcl
	$(call pnr_sum)

$(TOP_BUILD)/shift_hold.odb: $(TOP_STAMPS)/shift_hold.sum
	$(call pnr_run,$(TOP_BUILD),travertine_eye_shift_hold.tcl,shift_hold,$(TOP_CORNER_VARS))

$(TOP_STAMPS)/route.sum: FORCE $(TOP_BUILD)/shift_hold.odb $(TOP_CORNER_INPUTS) flow/travertine_eye_route.tcl flow/travertine_eye_report.tcl
	$(call pnr_sum,PNR_ROUTE_THREADS=$(PNR_ROUTE_THREADS))

$(TOP_BUILD)/route.odb: $(TOP_STAMPS)/route.sum
	$(call pnr_run,$(TOP_BUILD),travertine_eye_route.tcl,route,$(TOP_CORNER_VARS) PNR_ROUTE_THREADS=$(PNR_ROUTE_THREADS))

# The router's last violations, if any, are mended on the routed database.
$(TOP_STAMPS)/route_eco.sum: FORCE $(TOP_BUILD)/route.odb $(TOP_CORNER_INPUTS) flow/travertine_eye_route_eco.tcl
	$(call pnr_sum,PNR_ROUTE_THREADS=$(PNR_ROUTE_THREADS))

$(TOP_BUILD)/route_eco.odb: $(TOP_STAMPS)/route_eco.sum
	$(call pnr_run,$(TOP_BUILD),travertine_eye_route_eco.tcl,route_eco,$(TOP_CORNER_VARS) PNR_ROUTE_THREADS=$(PNR_ROUTE_THREADS))

$(TOP_STAMPS)/final.sum: FORCE $(TOP_BUILD)/route_eco.odb $(TOP_CORNER_INPUTS) $(LANE_REPORT) \
  flow/travertine_eye_final.tcl flow/travertine_eye_report.tcl flow/travertine_eye_clock_report.tcl
	$(call pnr_sum)

$(TOP_BUILD)/final.odb: $(TOP_STAMPS)/final.sum
	$(call pnr_run,$(TOP_BUILD),travertine_eye_final.tcl,final,$(TOP_CORNER_VARS))

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.odb

# The platform's technology file finds its LEFs from the DEF's folder, so
# the merge runs there. The partition's own GDS is merged with the kit's.
$(TOP_STAMPS)/gds.sum: FORCE $(TOP_BUILD)/final.def $(LANE_GDS) $(MEMORY_LEF) $(LANE_ABSTRACT) flow/travertine_eye_gds.py
	$(call stage_sum,$(KLAYOUT_VERSION))

$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/gds.sum
	@mkdir -p $(TOP_BUILD)/logs
	@echo "klayout travertine_eye_gds.py -> $(TOP_BUILD)/logs/gds.log"
	@cd $(TOP_BUILD) && $(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(CELL_LEFS) $(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
	  -rd cell_gds="$(CELL_GDS) $(abspath $(LANE_GDS))" -rd design=travertine_eye \
	  -rd in_def=$(abspath $(TOP_BUILD))/final.def -rd out_gds=$(abspath $@) \
	  -r $(CURDIR)/flow/travertine_eye_gds.py > logs/gds.log 2>&1 || { tail -n 20 logs/gds.log; exit 1; }

$(TOP_STAMPS)/image_routed.sum: FORCE $(TOP_BUILD)/final.def $(MEMORY_LEF) $(LANE_ABSTRACT) flow/image.tcl
	$(call stage_sum,STAGE=final $(IMAGE_WORDS))

doc/images/travertine_eye$(GRADE_SUFFIX)_routed.png: $(TOP_STAMPS)/image_routed.sum
	@mkdir -p doc/images $(TOP_BUILD)/logs
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(abspath $(TOP_BUILD)) STAGE=final \
	  IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  MACRO_LEFS="$(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/image.tcl > $(TOP_BUILD)/logs/image_final.log 2>&1

# The placement at global routing, drawn to judge the floorplan before
# detailed routing
$(TOP_STAMPS)/image_global_route.sum: FORCE $(TOP_BUILD)/route.odb $(MEMORY_LEF) $(LANE_ABSTRACT) flow/image.tcl
	$(call stage_sum,STAGE=global_route $(IMAGE_WORDS))

doc/images/travertine_eye$(GRADE_SUFFIX)_global_route.png: $(TOP_STAMPS)/image_global_route.sum
	@mkdir -p doc/images $(TOP_BUILD)/logs
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(abspath $(TOP_BUILD)) STAGE=global_route \
	  IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  MACRO_LEFS="$(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/image.tcl > $(TOP_BUILD)/logs/image_global_route.log 2>&1

stitch-top: $(TOP_BUILD)/stitch.odb
clock-top: $(TOP_BUILD)/clock.odb
repair-top: $(TOP_BUILD)/repair.odb
gds-top: $(TOP_BUILD)/final.gds
route-top: $(TOP_BUILD)/final.gds doc/images/travertine_eye$(GRADE_SUFFIX)_routed.png

# Worst bank paths of a saved stage (BANK_STAGE: gpl, stitch, clock, repair, route)
BANK_STAGE ?= repair
.PHONY: bank-paths
bank-paths:
	$(call pnr_run,$(TOP_BUILD),travertine_eye_bank_paths.tcl,bank_paths_$(BANK_STAGE),$(TOP_CORNER_VARS) STAGE=$(BANK_STAGE))
	@head -n 6 $(TOP_BUILD)/reports/bank_paths_$(BANK_STAGE).rpt

.PHONY: paths-top
paths-top:
	$(call pnr_run,$(TOP_BUILD),grade_paths.tcl,grade_paths_$(PATHS_STAGE),$(TOP_CORNER_VARS) LEVEL=travertine_eye STAGE=$(PATHS_STAGE))
