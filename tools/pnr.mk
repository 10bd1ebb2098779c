# Floorplan, scan swap and placement of both levels with laypnr; pictures with openroad

PNR ?= laypnr
PNR_THREADS ?= 4
OPENROAD ?= openroad
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LANE_BUILD := $(BUILD)/eye_lane
TOP_BUILD := $(BUILD)/travertine_eye
LANE_NETLIST ?= $(LANE_BUILD)/synth/eye_lane.v
TOP_NETLIST ?= $(TOP_BUILD)/synth/travertine_eye.v
LANE_SDC ?= constraints/eye_lane.sdc
TOP_SDC ?= constraints/travertine_eye.sdc

MEMORY_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MEMORY_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
LANE_ABSTRACT := $(LANE_BUILD)/abstract/eye_lane.lef
LANE_MODEL_SLOW := $(LANE_BUILD)/abstract/eye_lane_slow.lib
LANE_MODEL_FAST := $(LANE_BUILD)/abstract/eye_lane_fast.lib
LANE_MODEL_TYPICAL := $(LANE_BUILD)/abstract/eye_lane_typical.lib

FLOW_SCRIPTS := flow/libraries.tcl flow/scan_twins.tcl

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

LANE_VARS = NETLIST=$(abspath $(LANE_NETLIST)) SDC=$(abspath $(LANE_SDC))
TOP_VARS = NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC)) \
  MACRO_LEFS="$(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
  MACRO_LIBS="$(MEMORY_LIB) $(abspath $(LANE_MODEL_SLOW))"

.PHONY: floorplan-lane place-lane abstract-lane ci-place-lane layout-check
.PHONY: floorplan-top place-top place-images check-floorplan

# Lane partition
$(LANE_BUILD)/floorplan.odb: $(LANE_NETLIST) $(LANE_SDC) flow/eye_lane_floorplan.tcl flow/eye_lane_grid.tcl $(FLOW_SCRIPTS)
	$(call pnr_run,$(LANE_BUILD),eye_lane_floorplan.tcl,floorplan,$(LANE_VARS))

$(LANE_BUILD)/scan.odb: $(LANE_BUILD)/floorplan.odb flow/scan_swap.tcl
	$(call pnr_run,$(LANE_BUILD),scan_swap.tcl,scan,$(LANE_VARS))

$(LANE_BUILD)/global_place.odb: $(LANE_BUILD)/scan.odb flow/global_place.tcl
	$(call pnr_run,$(LANE_BUILD),global_place.tcl,global_place,$(LANE_VARS))

$(LANE_BUILD)/global_place.def: $(LANE_BUILD)/global_place.odb

$(LANE_BUILD)/place.odb: $(LANE_BUILD)/global_place.odb flow/detail_place.tcl
	$(call pnr_run,$(LANE_BUILD),detail_place.tcl,detail_place,$(LANE_VARS))

$(LANE_BUILD)/reports/place.rpt: $(LANE_BUILD)/place.odb flow/report.tcl
	$(call pnr_run,$(LANE_BUILD),report.tcl,report_place,$(LANE_VARS) STAGE=place)

floorplan-lane: $(LANE_BUILD)/floorplan.odb
place-lane: $(LANE_BUILD)/reports/place.rpt

# Abstract and one timing view a corner, each in a session of its own
$(LANE_ABSTRACT): $(LANE_BUILD)/place.odb flow/abstract.tcl
	$(call pnr_run,$(LANE_BUILD),abstract.tcl,abstract_slow,$(LANE_VARS) CORNER=slow)

$(LANE_MODEL_SLOW): $(LANE_ABSTRACT)

$(LANE_MODEL_FAST): $(LANE_BUILD)/place.odb flow/abstract.tcl
	$(call pnr_run,$(LANE_BUILD),abstract.tcl,abstract_fast,$(LANE_VARS) CORNER=fast)

$(LANE_MODEL_TYPICAL): $(LANE_BUILD)/place.odb flow/abstract.tcl
	$(call pnr_run,$(LANE_BUILD),abstract.tcl,abstract_typical,$(LANE_VARS) CORNER=typical)

abstract-lane: $(LANE_ABSTRACT) $(LANE_MODEL_SLOW) $(LANE_MODEL_FAST) $(LANE_MODEL_TYPICAL)

# CI: the lane partition through global placement, then its checks
ci-place-lane layout-check: $(LANE_BUILD)/global_place.odb scripts/check_floorplan.tcl flow/place_checks.tcl
	$(call pnr_run,$(LANE_BUILD),place_checks.tcl,place_checks,$(LANE_VARS) STAGE=global_place)
	$(call floorplan_check,$(LANE_BUILD),eye_lane,global_place)

# Top
$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(LANE_ABSTRACT) $(LANE_MODEL_SLOW) \
  flow/travertine_eye_floorplan.tcl flow/travertine_eye_grid.tcl $(FLOW_SCRIPTS)
	$(call pnr_run,$(TOP_BUILD),travertine_eye_floorplan.tcl,floorplan,$(TOP_VARS))

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/floorplan.odb flow/scan_swap.tcl
	$(call pnr_run,$(TOP_BUILD),scan_swap.tcl,scan,$(TOP_VARS))

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/scan.odb flow/global_place.tcl
	$(call pnr_run,$(TOP_BUILD),global_place.tcl,global_place,$(TOP_VARS))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/global_place.odb flow/detail_place.tcl
	$(call pnr_run,$(TOP_BUILD),detail_place.tcl,detail_place,$(TOP_VARS))

$(TOP_BUILD)/reports/place.rpt: $(TOP_BUILD)/place.odb flow/report.tcl
	$(call pnr_run,$(TOP_BUILD),report.tcl,report_place,$(TOP_VARS) STAGE=place)

floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/reports/place.rpt

check-floorplan: $(LANE_BUILD)/place.odb $(TOP_BUILD)/place.odb scripts/check_floorplan.tcl
	$(call floorplan_check,$(LANE_BUILD),eye_lane,place)
	$(call floorplan_check,$(TOP_BUILD),travertine_eye,place)

# Pictures
# laypnr draws nothing and openroad can't read its databases, so pictures
# come from each level's placed DEF.
doc/images/eye_lane_placed.png: $(LANE_BUILD)/place.odb flow/image.tcl
	@mkdir -p doc/images $(LANE_BUILD)/logs
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(abspath $(LANE_BUILD)) STAGE=place \
	  IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/image.tcl > $(LANE_BUILD)/logs/image.log 2>&1

doc/images/travertine_eye_placed.png: $(TOP_BUILD)/place.odb flow/image.tcl
	@mkdir -p doc/images $(TOP_BUILD)/logs
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(abspath $(TOP_BUILD)) STAGE=place \
	  IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  MACRO_LEFS="$(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit flow/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1

place-images: doc/images/eye_lane_placed.png doc/images/travertine_eye_placed.png
