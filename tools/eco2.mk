# ECO 2: ECO 1's flops on scan chain 0, a metal-only stage in laypnr on ECO 1's
# routed database

ECO2 := $(BUILD)/eco2
ECO2_VARS = $(TOP_CORNER_VARS) START=$(abspath $(BUILD)/eco1)/final.odb PNR_ROUTE_THREADS=$(PNR_ROUTE_THREADS)

# ECO 1's database is summed, not made a prerequisite, so that make eco2-route
# does not rebuild ECO 1; make eco-route comes first.
$(ECO2)/stamps/final.sum: FORCE
	@test -r $(BUILD)/eco1/final.odb || { echo "no $(BUILD)/eco1/final.odb: make eco-route first"; exit 1; }
	$(call content_sum,$(BUILD)/eco1/final.odb $(TOP_CORNER_INPUTS) $(LANE_REPORT) \
	  flow/travertine_eye_eco2.tcl flow/travertine_eye_report.tcl,\
	  -threads $(PNR_THREADS) PNR_ROUTE_THREADS=$(PNR_ROUTE_THREADS) $(PNR_VERSION) PLATFORM_DIR=$(PLATFORM_DIR))

$(ECO2)/final.odb: $(ECO2)/stamps/final.sum
	$(call pnr_run,$(ECO2),travertine_eye_eco2.tcl,eco2,$(ECO2_VARS))

$(ECO2)/final.def $(ECO2)/final.v: $(ECO2)/final.odb

# GDS as the release's merge, run in the ECO's folder
$(ECO2)/stamps/gds.sum: FORCE $(ECO2)/final.def
	$(call content_sum,$(ECO2)/final.def $(LANE_GDS) $(MEMORY_LEF) $(LANE_ABSTRACT) flow/travertine_eye_gds.py,$(KLAYOUT_VERSION))

$(ECO2)/final.gds: $(ECO2)/stamps/gds.sum
	@mkdir -p $(ECO2)/logs
	@echo "klayout travertine_eye_gds.py -> $(ECO2)/logs/gds.log"
	@cd $(ECO2) && $(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(CELL_LEFS) $(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
	  -rd cell_gds="$(CELL_GDS) $(abspath $(LANE_GDS))" -rd design=travertine_eye \
	  -rd in_def=$(abspath $(ECO2))/final.def -rd out_gds=$(abspath $@) \
	  -r $(CURDIR)/flow/travertine_eye_gds.py > logs/gds.log 2>&1 || { tail -n 20 logs/gds.log; exit 1; }

.PHONY: eco2-route
eco2-route: $(ECO2)/final.gds
