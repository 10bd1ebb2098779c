# Layout of both levels with laypnr; GDS with KLayout, pictures with openroad

PNR ?= laypnr
PNR_THREADS ?= 4
OPENROAD ?= openroad
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LANE_ROOT ?= $(BUILD)
LANE_BUILD := $(LANE_ROOT)/eye_lane
TOP_BUILD := $(BUILD)/travertine_eye
LANE_NETLIST ?= $(LANE_BUILD)/synth/eye_lane.v
TOP_NETLIST ?= $(TOP_BUILD)/synth/travertine_eye.v
LANE_SDC ?= constraints/eye_lane.sdc
TOP_SDC ?= constraints/travertine_eye.sdc

MEMORY ?= fakeregfile_128x64
MEMORY_LEF := $(PLATFORM_DIR)/lef/$(MEMORY).lef
MEMORY_LIB := $(PLATFORM_DIR)/lib/NLDM/$(MEMORY).lib
LANE_ABSTRACT := $(LANE_BUILD)/abstract/eye_lane.lef
LANE_MODEL_SLOW := $(LANE_BUILD)/abstract/eye_lane_slow.lib
LANE_MODEL_FAST := $(LANE_BUILD)/abstract/eye_lane_fast.lib
LANE_MODEL_TYPICAL := $(LANE_BUILD)/abstract/eye_lane_typical.lib
LANE_CORNERS := slow typical fast
LANE_SHIFT_MODELS := $(foreach corner,$(LANE_CORNERS),$(LANE_BUILD)/abstract/eye_lane_shift_$(corner).lib)
# The top's layout stages read the functional models with every arc propagated,
# as written up to release 1.0 (flow/abstract.tcl).
LANE_LAYOUT_MODEL_SLOW := $(LANE_BUILD)/abstract/layout/eye_lane_slow.lib
LANE_LAYOUT_MODEL_FAST := $(LANE_BUILD)/abstract/layout/eye_lane_fast.lib

FLOW_SCRIPTS := flow/libraries.tcl flow/scan_twins.tcl
CORNER_SCRIPTS := flow/corners.tcl

KLAYOUT ?= klayout
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# One laypnr session: $(1) level folder, $(2) script, $(3) log name, $(4) variables
define pnr_run
	@mkdir -p $(1)/logs
	@echo "laypnr $(2) -> $(1)/logs/$(3).log"
	@env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(abspath $(1)) $(4) \
	  $(PNR) -threads $(PNR_THREADS) -exit flow/$(2) > $(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(1)/logs/$(3).log; exit 1; }
endef

# Floorplan and scan targets of a saved database: $(1) level folder, $(2) design, $(3) stage
define floorplan_check
	@mkdir -p $(1)/logs
	@echo "check_floorplan $(2) $(3) -> $(1)/logs/check_floorplan_$(3).log"
	@env DESIGN=$(2) DB=$(abspath $(1))/$(3).odb $(PNR) -exit scripts/check_floorplan.tcl \
	  > $(1)/logs/check_floorplan_$(3).log 2>&1 || { tail -n 30 $(1)/logs/check_floorplan_$(3).log; exit 1; }
	@tail -n 1 $(1)/logs/check_floorplan_$(3).log
endef

# Scan chains of a saved lane database: $(1) level folder, $(2) stage
define scan_check
	@mkdir -p $(1)/logs
	@echo "eye_lane_scan_check $(2) -> $(1)/logs/scan_check_$(2).log"
	@env DB=$(abspath $(1))/$(2).odb $(PNR) -exit flow/eye_lane_scan_check.tcl \
	  > $(1)/logs/scan_check_$(2).log.new 2>&1 || { tail -n 30 $(1)/logs/scan_check_$(2).log.new; exit 1; }
	@mv $(1)/logs/scan_check_$(2).log.new $(1)/logs/scan_check_$(2).log
	@tail -n 1 $(1)/logs/scan_check_$(2).log
endef

LANE_VARS = NETLIST=$(abspath $(LANE_NETLIST)) SDC=$(abspath $(LANE_SDC))
TOP_VARS = NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC)) MEMORY=$(MEMORY) \
  MACRO_LEFS="$(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
  MACRO_LIBS="$(MEMORY_LIB) $(abspath $(LANE_LAYOUT_MODEL_SLOW))"
TOP_MACRO_VIEWS = $(MEMORY_LEF) $(MEMORY_LIB) $(LANE_ABSTRACT) $(LANE_LAYOUT_MODEL_SLOW)

# Content stamps
# A stamp sums the stage's prerequisites and adds the words that change its
# result: variables other than paths, the kit, the thread count and the tool's
# version. The thread count is kept because results repeat only at a fixed
# count. Paths are left out, because the files they name are summed, and a
# checkout elsewhere or a folder linked to this build then reads the same stamps.
PNR_VERSION := $(shell $(PNR) --version)
OPENROAD_VERSION := $(shell $(OPENROAD) -version)
KLAYOUT_VERSION := $(shell $(KLAYOUT) -v)
LANE_STAMPS := $(LANE_BUILD)/stamps
TOP_STAMPS := $(TOP_BUILD)/stamps

# Stamp recipes: $(call stage_sum,WORDS), and $(call pnr_sum,VARIABLES) for a layout session
stage_sum = $(call content_sum,$(filter-out FORCE,$^),$(strip $(1) PLATFORM_DIR=$(PLATFORM_DIR)))
pnr_sum = $(call stage_sum,$(1) -threads $(PNR_THREADS) $(PNR_VERSION))

.PHONY: floorplan-lane place-lane route-lane abstract-lane ci-place-lane layout-check
.PHONY: floorplan-top place-top place-images check-floorplan

# Lane partition
$(LANE_STAMPS)/floorplan.sum: FORCE $(LANE_NETLIST) $(LANE_SDC) flow/eye_lane_floorplan.tcl flow/eye_lane_pins.tcl flow/eye_lane_grid.tcl $(FLOW_SCRIPTS)
	$(call pnr_sum)

$(LANE_BUILD)/floorplan.odb: $(LANE_STAMPS)/floorplan.sum
	$(call pnr_run,$(LANE_BUILD),eye_lane_floorplan.tcl,floorplan,$(LANE_VARS))

$(LANE_STAMPS)/scan.sum: FORCE $(LANE_BUILD)/floorplan.odb flow/scan_swap.tcl $(FLOW_SCRIPTS)
	$(call pnr_sum)

$(LANE_BUILD)/scan.odb: $(LANE_STAMPS)/scan.sum
	$(call pnr_run,$(LANE_BUILD),scan_swap.tcl,scan,$(LANE_VARS))

$(LANE_STAMPS)/global_place.sum: FORCE $(LANE_BUILD)/scan.odb $(LANE_SDC) flow/global_place.tcl flow/libraries.tcl
	$(call pnr_sum)

$(LANE_BUILD)/global_place.odb: $(LANE_STAMPS)/global_place.sum
	$(call pnr_run,$(LANE_BUILD),global_place.tcl,global_place,$(LANE_VARS))

$(LANE_BUILD)/global_place.def: $(LANE_BUILD)/global_place.odb

# Scan chains are stitched by location once the flops have their places.
$(LANE_STAMPS)/stitch.sum: FORCE $(LANE_BUILD)/global_place.odb $(LANE_SDC) flow/eye_lane_scan_stitch.tcl flow/libraries.tcl
	$(call pnr_sum)

$(LANE_BUILD)/stitch.odb: $(LANE_STAMPS)/stitch.sum
	$(call pnr_run,$(LANE_BUILD),eye_lane_scan_stitch.tcl,stitch,$(LANE_VARS))

$(LANE_STAMPS)/place.sum: FORCE $(LANE_BUILD)/stitch.odb $(LANE_SDC) flow/detail_place.tcl flow/libraries.tcl
	$(call pnr_sum,START=stitch)

$(LANE_BUILD)/place.odb: $(LANE_STAMPS)/place.sum
	$(call pnr_run,$(LANE_BUILD),detail_place.tcl,detail_place,$(LANE_VARS) START=stitch)

$(LANE_STAMPS)/report_place.sum: FORCE $(LANE_BUILD)/place.odb $(LANE_SDC) flow/report.tcl flow/libraries.tcl
	$(call pnr_sum,STAGE=place)

$(LANE_BUILD)/reports/place.rpt: $(LANE_STAMPS)/report_place.sum
	$(call pnr_run,$(LANE_BUILD),report.tcl,report_place,$(LANE_VARS) STAGE=place)

floorplan-lane: $(LANE_BUILD)/floorplan.odb
place-lane: $(LANE_BUILD)/reports/place.rpt

# Clock tree, global route, detailed route and the final database
$(LANE_STAMPS)/tree.sum: FORCE $(LANE_BUILD)/place.odb $(LANE_SDC) flow/eye_lane_clock_tree.tcl $(CORNER_SCRIPTS)
	$(call pnr_sum)

$(LANE_BUILD)/tree.odb: $(LANE_STAMPS)/tree.sum
	$(call pnr_run,$(LANE_BUILD),eye_lane_clock_tree.tcl,clock_tree,$(LANE_VARS))

$(LANE_STAMPS)/global_route.sum: FORCE $(LANE_BUILD)/tree.odb $(LANE_SDC) flow/eye_lane_global_route.tcl $(CORNER_SCRIPTS)
	$(call pnr_sum)

$(LANE_BUILD)/global_route.odb: $(LANE_STAMPS)/global_route.sum
	$(call pnr_run,$(LANE_BUILD),eye_lane_global_route.tcl,global_route,$(LANE_VARS))

$(LANE_STAMPS)/shift_hold.sum: FORCE $(LANE_BUILD)/global_route.odb $(LANE_SDC) flow/eye_lane_shift_hold.tcl $(CORNER_SCRIPTS)
	$(call pnr_sum)

$(LANE_BUILD)/shift_hold.odb: $(LANE_STAMPS)/shift_hold.sum
	$(call pnr_run,$(LANE_BUILD),eye_lane_shift_hold.tcl,shift_hold,$(LANE_VARS))

$(LANE_STAMPS)/route.sum: FORCE $(LANE_BUILD)/shift_hold.odb $(LANE_SDC) flow/eye_lane_detail_route.tcl $(CORNER_SCRIPTS)
	$(call pnr_sum)

$(LANE_BUILD)/route.odb: $(LANE_STAMPS)/route.sum
	$(call pnr_run,$(LANE_BUILD),eye_lane_detail_route.tcl,detail_route,$(LANE_VARS))

$(LANE_STAMPS)/final.sum: FORCE $(LANE_BUILD)/route.odb $(LANE_SDC) flow/eye_lane_final.tcl $(CORNER_SCRIPTS)
	$(call pnr_sum)

$(LANE_BUILD)/final.odb $(LANE_BUILD)/final.def $(LANE_BUILD)/final.v $(LANE_BUILD)/final.spef &: \
  $(LANE_STAMPS)/final.sum
	$(call pnr_run,$(LANE_BUILD),eye_lane_final.tcl,final,$(LANE_VARS))

# The merge runs in the DEF's folder, because a technology file's LEF paths
# count from there and a merge elsewhere loses the vias.
$(LANE_STAMPS)/gds.sum: FORCE $(LANE_BUILD)/final.def flow/gds_merge.py
	$(call stage_sum,$(KLAYOUT_VERSION))

$(LANE_BUILD)/final.gds: $(LANE_STAMPS)/gds.sum
	@echo "klayout gds_merge.py -> $(LANE_BUILD)/logs/gds.log"
	@cd $(LANE_BUILD) && $(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd design=eye_lane \
	  -rd in_def=$(abspath $(LANE_BUILD))/final.def -rd out_gds=$(abspath $@) \
	  -r $(CURDIR)/flow/gds_merge.py > logs/gds.log 2>&1 || { tail -n 20 logs/gds.log; exit 1; }

$(LANE_STAMPS)/scan_check_final.sum: FORCE $(LANE_BUILD)/final.odb flow/eye_lane_scan_check.tcl
	$(call stage_sum,$(PNR_VERSION))

$(LANE_BUILD)/logs/scan_check_final.log: $(LANE_STAMPS)/scan_check_final.sum
	$(call scan_check,$(LANE_BUILD),final)

route-lane: $(LANE_BUILD)/final.gds $(LANE_BUILD)/logs/scan_check_final.log

# Abstract and one timing view a corner, each in a session of its own
ABSTRACT_INPUTS = $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef $(LANE_SDC) flow/abstract.tcl flow/libraries.tcl flow/datapath_arcs.tcl scripts/model_datapath_pins.py

$(LANE_STAMPS)/abstract_slow.sum: FORCE $(ABSTRACT_INPUTS)
	$(call pnr_sum,CORNER=slow)

$(LANE_ABSTRACT): $(LANE_STAMPS)/abstract_slow.sum
	$(call pnr_run,$(LANE_BUILD),abstract.tcl,abstract_slow,$(LANE_VARS) CORNER=slow)

$(LANE_MODEL_SLOW) $(LANE_LAYOUT_MODEL_SLOW): $(LANE_ABSTRACT)

$(LANE_STAMPS)/abstract_fast.sum: FORCE $(ABSTRACT_INPUTS)
	$(call pnr_sum,CORNER=fast)

$(LANE_MODEL_FAST): $(LANE_STAMPS)/abstract_fast.sum
	$(call pnr_run,$(LANE_BUILD),abstract.tcl,abstract_fast,$(LANE_VARS) CORNER=fast)

$(LANE_LAYOUT_MODEL_FAST): $(LANE_MODEL_FAST)

$(LANE_STAMPS)/abstract_typical.sum: FORCE $(ABSTRACT_INPUTS)
	$(call pnr_sum,CORNER=typical)

$(LANE_MODEL_TYPICAL): $(LANE_STAMPS)/abstract_typical.sum
	$(call pnr_run,$(LANE_BUILD),abstract.tcl,abstract_typical,$(LANE_VARS) CORNER=typical)

# Shift mode's models, from the shift mode's constraints
$(LANE_STAMPS)/abstract_shift_%.sum: FORCE $(ABSTRACT_INPUTS)
	$(call pnr_sum,CORNER=$* SIGNOFF_MODE=shift)

$(LANE_BUILD)/abstract/eye_lane_shift_%.lib: $(LANE_STAMPS)/abstract_shift_%.sum
	$(call pnr_run,$(LANE_BUILD),abstract.tcl,abstract_shift_$*,$(LANE_VARS) CORNER=$* SIGNOFF_MODE=shift)

.NOTINTERMEDIATE: $(LANE_STAMPS)/abstract_shift_%.sum

abstract-lane: $(LANE_ABSTRACT) $(LANE_MODEL_SLOW) $(LANE_MODEL_FAST) $(LANE_MODEL_TYPICAL) $(LANE_SHIFT_MODELS) \
  $(LANE_LAYOUT_MODEL_SLOW) $(LANE_LAYOUT_MODEL_FAST)

# CI: the lane partition through global placement and stitching, then its checks
ci-place-lane layout-check: $(LANE_BUILD)/global_place.odb $(LANE_BUILD)/stitch.odb scripts/check_floorplan.tcl \
  flow/place_checks.tcl flow/eye_lane_scan_check.tcl
	$(call pnr_run,$(LANE_BUILD),place_checks.tcl,place_checks,$(LANE_VARS) STAGE=global_place)
	$(call floorplan_check,$(LANE_BUILD),eye_lane,global_place)
	$(call scan_check,$(LANE_BUILD),stitch)

# Top
$(TOP_STAMPS)/floorplan.sum: FORCE $(TOP_NETLIST) $(TOP_SDC) $(TOP_MACRO_VIEWS) \
  flow/travertine_eye_floorplan.tcl flow/travertine_eye_pins.tcl flow/travertine_eye_grid.tcl flow/travertine_eye_bumps.tcl $(FLOW_SCRIPTS)
	$(call pnr_sum)

$(TOP_BUILD)/floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	$(call pnr_run,$(TOP_BUILD),travertine_eye_floorplan.tcl,floorplan,$(TOP_VARS))

$(TOP_STAMPS)/scan.sum: FORCE $(TOP_BUILD)/floorplan.odb $(TOP_MACRO_VIEWS) flow/scan_swap.tcl $(FLOW_SCRIPTS)
	$(call pnr_sum)

$(TOP_BUILD)/scan.odb: $(TOP_STAMPS)/scan.sum
	$(call pnr_run,$(TOP_BUILD),scan_swap.tcl,scan,$(TOP_VARS))

$(TOP_STAMPS)/global_place.sum: FORCE $(TOP_BUILD)/scan.odb $(TOP_SDC) $(TOP_MACRO_VIEWS) flow/global_place.tcl flow/libraries.tcl
	$(call pnr_sum)

$(TOP_BUILD)/global_place.odb: $(TOP_STAMPS)/global_place.sum
	$(call pnr_run,$(TOP_BUILD),global_place.tcl,global_place,$(TOP_VARS))

$(TOP_STAMPS)/place.sum: FORCE $(TOP_BUILD)/global_place.odb $(TOP_SDC) $(TOP_MACRO_VIEWS) flow/detail_place.tcl flow/libraries.tcl
	$(call pnr_sum)

$(TOP_BUILD)/place.odb: $(TOP_STAMPS)/place.sum
	$(call pnr_run,$(TOP_BUILD),detail_place.tcl,detail_place,$(TOP_VARS))

$(TOP_STAMPS)/report_place.sum: FORCE $(TOP_BUILD)/place.odb $(TOP_SDC) $(TOP_MACRO_VIEWS) flow/report.tcl flow/libraries.tcl
	$(call pnr_sum,STAGE=place)

$(TOP_BUILD)/reports/place.rpt: $(TOP_STAMPS)/report_place.sum
	$(call pnr_run,$(TOP_BUILD),report.tcl,report_place,$(TOP_VARS) STAGE=place)

floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/reports/place.rpt

check-floorplan: $(LANE_BUILD)/place.odb $(TOP_BUILD)/place.odb scripts/check_floorplan.tcl
	$(call floorplan_check,$(LANE_BUILD),eye_lane,place)
	$(call floorplan_check,$(TOP_BUILD),travertine_eye,place)

# Pictures
# laypnr draws nothing and openroad can't read its databases, so pictures
# come from each level's placed DEF.
IMAGE_WORDS = -threads $(PNR_THREADS) $(OPENROAD_VERSION)

$(LANE_STAMPS)/image_placed.sum: FORCE $(LANE_BUILD)/place.odb flow/image.tcl
	$(call stage_sum,STAGE=place $(IMAGE_WORDS))

doc/images/eye_lane$(GRADE_SUFFIX)_placed.png: $(LANE_STAMPS)/image_placed.sum
	@mkdir -p doc/images $(LANE_BUILD)/logs
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(abspath $(LANE_BUILD)) STAGE=place \
	  IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/image.tcl > $(LANE_BUILD)/logs/image.log 2>&1

$(TOP_STAMPS)/image_placed.sum: FORCE $(TOP_BUILD)/place.odb $(MEMORY_LEF) $(LANE_ABSTRACT) flow/image.tcl
	$(call stage_sum,STAGE=place $(IMAGE_WORDS))

doc/images/travertine_eye$(GRADE_SUFFIX)_placed.png: $(TOP_STAMPS)/image_placed.sum
	@mkdir -p doc/images $(TOP_BUILD)/logs
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(abspath $(TOP_BUILD)) STAGE=place \
	  IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  MACRO_LEFS="$(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1

place-images: doc/images/eye_lane$(GRADE_SUFFIX)_placed.png doc/images/travertine_eye$(GRADE_SUFFIX)_placed.png

$(LANE_STAMPS)/image_routed.sum: FORCE $(LANE_BUILD)/final.def flow/image.tcl
	$(call stage_sum,STAGE=final $(IMAGE_WORDS))

doc/images/eye_lane$(GRADE_SUFFIX)_routed.png: $(LANE_STAMPS)/image_routed.sum
	@mkdir -p doc/images $(LANE_BUILD)/logs
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(abspath $(LANE_BUILD)) STAGE=final \
	  IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/image.tcl > $(LANE_BUILD)/logs/image_routed.log 2>&1

# Worst setup paths by class at a saved stage of either level (PATHS_STAGE,
# global_route by default), in reports/grade_paths_STAGE.rpt
PATHS_STAGE ?= global_route
.PHONY: paths-lane
paths-lane:
	$(call pnr_run,$(LANE_BUILD),grade_paths.tcl,grade_paths_$(PATHS_STAGE),$(LANE_VARS) LEVEL=eye_lane STAGE=$(PATHS_STAGE))
