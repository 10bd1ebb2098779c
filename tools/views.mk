# Hand-off views of both levels from their final databases, with laypnr

# openroad extracts the SPEF views from the DEF. laypnr's own extraction
# from the same rules reads about 16% more wire capacitance than sign-off's,
# while openroad's, with the kit's cut resistances, gives sign-off's file.

VIEWS := $(BUILD)/views
VIEW_LOGS := $(VIEWS)/logs
LANE_VIEWS := $(VIEWS)/eye_lane
TOP_VIEWS := $(VIEWS)/travertine_eye
VIEW_CORNERS := SS TT FF
corner_name = $(patsubst SS,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(1))))

# One session: $(1) tool, $(2) script, $(3) log name, $(4) variables
define view_run
	@mkdir -p $(VIEW_LOGS)
	@echo "$(1) $(2) -> $(VIEW_LOGS)/$(3).log"
	@env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
	  $(1) -no_init -threads $(THREADS) -exit flow/$(2) > $(VIEW_LOGS)/$(3).log 2>&1 \
	  || { tail -n 30 $(VIEW_LOGS)/$(3).log; exit 1; }
endef

LANE_VIEW_VARS = LEVEL=eye_lane RESULTS=$(abspath $(LANE_BUILD)) SDC=$(abspath $(LANE_SDC)) VIEWS=$(abspath $(LANE_VIEWS))
TOP_VIEW_VARS = LEVEL=travertine_eye RESULTS=$(abspath $(TOP_BUILD)) SDC=$(abspath $(TOP_SDC)) VIEWS=$(abspath $(TOP_VIEWS)) MEMORY=$(MEMORY) \
  MACRO_LEFS="$(MEMORY_LEF) $(abspath $(LANE_ABSTRACT))" \
  LANE_MODEL_SLOW=$(abspath $(LANE_MODEL_SLOW)) LANE_MODEL_FAST=$(abspath $(LANE_MODEL_FAST))
VIEW_MODES := func shift
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
LANE_MODEL_func_SS := $(LANE_MODEL_SLOW)
LANE_MODEL_func_TT := $(LANE_MODEL_TYPICAL)
LANE_MODEL_func_FF := $(LANE_MODEL_FAST)
LANE_MODEL_shift_SS := $(LANE_BUILD)/abstract/eye_lane_shift_slow.lib
LANE_MODEL_shift_TT := $(LANE_BUILD)/abstract/eye_lane_shift_typical.lib
LANE_MODEL_shift_FF := $(LANE_BUILD)/abstract/eye_lane_shift_fast.lib

# Content stamps, as for the layout stages
VIEW_STAMPS := $(VIEWS)/stamps
VIEW_WORDS = -threads $(THREADS)

# The stamps of pattern rules are kept, because make would delete them as intermediate files.
.NOTINTERMEDIATE: $(VIEW_STAMPS)/eye_lane_%.lib.sum $(VIEW_STAMPS)/eye_lane_%.sdc.sum \
  $(VIEW_STAMPS)/travertine_eye_%.lib.sum $(VIEW_STAMPS)/travertine_eye_%.sdc.sum

LANE_VIEW_FILES := $(addprefix $(LANE_VIEWS)/eye_lane,.gds .lef .v _physical.v _func.sdc _shift.sdc \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib)) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef))
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/travertine_eye,.gds .lef .v _physical.v _func.sdc _shift.sdc \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib)) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef))

.PHONY: views views-lane views-top views-check
views: views-lane views-top
views-lane: $(LANE_VIEW_FILES)

# The top's views come with the chain order that ATPG reads: the top's
# chains, each partition's chain as one line, and the partition's own chains.
views-top: $(TOP_VIEW_FILES)
	python3 scripts/scan_chains.py $(TOP_BUILD)/final.v --lane $(LANE_BUILD)/final.v \
	  --list $(TOP_VIEWS)/travertine_eye_scan_chains.txt
	python3 scripts/scan_chains.py $(LANE_BUILD)/final.v --list $(TOP_VIEWS)/eye_lane_scan_chains.txt

# Lane partition
$(VIEW_STAMPS)/eye_lane.gds.sum: FORCE $(LANE_BUILD)/final.gds
	$(call stage_sum)

$(LANE_VIEWS)/eye_lane.gds: $(VIEW_STAMPS)/eye_lane.gds.sum
	@mkdir -p $(@D)
	cp $(LANE_BUILD)/final.gds $@

$(VIEW_STAMPS)/eye_lane_physical.sum: FORCE $(LANE_BUILD)/final.odb flow/write_views_physical.tcl
	$(call stage_sum,$(VIEW_WORDS) $(PNR_VERSION))

$(LANE_VIEWS)/eye_lane.lef $(LANE_VIEWS)/eye_lane.v $(LANE_VIEWS)/eye_lane_physical.v &: \
  $(VIEW_STAMPS)/eye_lane_physical.sum
	$(call view_run,$(PNR),write_views_physical.tcl,eye_lane_physical,$(LANE_VIEW_VARS))

$(VIEW_STAMPS)/eye_lane_%.lib.sum: FORCE $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef $(LANE_SDC) \
  flow/write_views_timing.tcl flow/libraries.tcl flow/datapath_arcs.tcl scripts/model_datapath_pins.py
	$(call stage_sum,SIGNOFF_MODE=$(call view_mode,$*) CORNER=$(call corner_name,$(call view_corner,$*)) $(VIEW_WORDS) $(PNR_VERSION))

$(LANE_VIEWS)/eye_lane_%.lib: $(VIEW_STAMPS)/eye_lane_%.lib.sum
	$(call view_run,$(PNR),write_views_timing.tcl,eye_lane_timing_$*,$(LANE_VIEW_VARS) \
	  SIGNOFF_MODE=$(call view_mode,$*) CORNER=$(call corner_name,$(call view_corner,$*)))

$(VIEW_STAMPS)/eye_lane_%.sdc.sum: FORCE $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef $(LANE_SDC) \
  flow/write_views_sdc.tcl $(CORNER_SCRIPTS)
	$(call stage_sum,SIGNOFF_MODE=$* $(VIEW_WORDS) $(PNR_VERSION))

$(LANE_VIEWS)/eye_lane_%.sdc: $(VIEW_STAMPS)/eye_lane_%.sdc.sum
	$(call view_run,$(PNR),write_views_sdc.tcl,eye_lane_sdc_$*,$(LANE_VIEW_VARS) SIGNOFF_MODE=$*)

$(VIEW_STAMPS)/eye_lane_spef.sum: FORCE $(LANE_BUILD)/final.def flow/write_views_spef.tcl flow/libraries.tcl
	$(call stage_sum,$(VIEW_WORDS) $(OPENROAD_VERSION))

$(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/eye_lane_$(corner).spef) &: \
  $(VIEW_STAMPS)/eye_lane_spef.sum
	$(call view_run,$(OPENROAD),write_views_spef.tcl,eye_lane_spef,$(LANE_VIEW_VARS))

# Top
$(VIEW_STAMPS)/travertine_eye.gds.sum: FORCE $(TOP_BUILD)/final.gds
	$(call stage_sum)

$(TOP_VIEWS)/travertine_eye.gds: $(VIEW_STAMPS)/travertine_eye.gds.sum
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final.gds $@

$(VIEW_STAMPS)/travertine_eye_physical.sum: FORCE $(TOP_BUILD)/final.odb flow/write_views_physical.tcl scripts/lef_notch.py
	$(call stage_sum,$(VIEW_WORDS) $(PNR_VERSION))

$(TOP_VIEWS)/travertine_eye.lef $(TOP_VIEWS)/travertine_eye.v $(TOP_VIEWS)/travertine_eye_physical.v &: \
  $(VIEW_STAMPS)/travertine_eye_physical.sum
	$(call view_run,$(PNR),write_views_physical.tcl,travertine_eye_physical,$(TOP_VIEW_VARS))

# The top's timing views take the partition's own model of the same mode
# and corner, as the top was signed off with it.
.SECONDEXPANSION:
$(VIEW_STAMPS)/travertine_eye_%.lib.sum: FORCE $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_SDC) \
  $(MEMORY_LEF) $(MEMORY_LIB) $(LANE_ABSTRACT) $$(LANE_MODEL_$$*) flow/write_views_timing.tcl flow/libraries.tcl \
  flow/datapath_arcs.tcl scripts/model_datapath_pins.py
	$(call stage_sum,SIGNOFF_MODE=$(call view_mode,$*) CORNER=$(call corner_name,$(call view_corner,$*)) $(VIEW_WORDS) $(PNR_VERSION))

$(TOP_VIEWS)/travertine_eye_%.lib: $(VIEW_STAMPS)/travertine_eye_%.lib.sum
	$(call view_run,$(PNR),write_views_timing.tcl,travertine_eye_timing_$*,$(TOP_VIEW_VARS) \
	  SIGNOFF_MODE=$(call view_mode,$*) CORNER=$(call corner_name,$(call view_corner,$*)) \
	  MACRO_LIBS="$(MEMORY_LIB) $(abspath $(LANE_MODEL_$*))")

$(VIEW_STAMPS)/travertine_eye_%.sdc.sum: FORCE $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_SDC) \
  $(MEMORY_LEF) $(MEMORY_LIB) $(LANE_ABSTRACT) $(LANE_MODEL_SLOW) $(LANE_MODEL_FAST) flow/write_views_sdc.tcl $(TOP_CORNER_SCRIPTS)
	$(call stage_sum,SIGNOFF_MODE=$* $(VIEW_WORDS) $(PNR_VERSION))

$(TOP_VIEWS)/travertine_eye_%.sdc: $(VIEW_STAMPS)/travertine_eye_%.sdc.sum
	$(call view_run,$(PNR),write_views_sdc.tcl,travertine_eye_sdc_$*,$(TOP_VIEW_VARS) SIGNOFF_MODE=$*)

$(VIEW_STAMPS)/travertine_eye_spef.sum: FORCE $(TOP_BUILD)/final.def $(MEMORY_LEF) $(LANE_ABSTRACT) \
  flow/write_views_spef.tcl flow/libraries.tcl
	$(call stage_sum,$(VIEW_WORDS) $(OPENROAD_VERSION))

$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/travertine_eye_$(corner).spef) &: \
  $(VIEW_STAMPS)/travertine_eye_spef.sum
	$(call view_run,$(OPENROAD),write_views_spef.tcl,travertine_eye_spef,$(TOP_VIEW_VARS))

# Top timing on the partition's Liberty against flat timing, by mode and corner
# The Liberty view is timed in openroad with the blocks' LEFs, as sign-off
# times it, and the flat view in sta as check-flat does.
STA ?= sta
VIEWS_CHECK := $(VIEWS)/check
VIEWS_CHECK_MODELS ?= $(LANE_BUILD)/abstract
VIEWS_CHECK_RUNS := $(foreach view,liberty flat,$(foreach mode,func shift,$(foreach corner,slow fast,views-check-$(view)-$(mode)-$(corner))))
view_word = $(word $(1),$(subst -, ,$(patsubst views-check-%,%,$(2))))
view_check_log = $(VIEWS_CHECK)/$(patsubst views-check-%,%,$(1)).log
view_check_tool = $(if $(filter liberty,$(call view_word,1,$(1))),$(OPENROAD),$(STA))

.PHONY: $(VIEWS_CHECK_RUNS)
$(VIEWS_CHECK_RUNS):
	@mkdir -p $(VIEWS_CHECK)
	@echo "views_check.tcl $(patsubst views-check-%,%,$@) -> $(call view_check_log,$@)"
	@env PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) MEMORY=$(MEMORY) VIEWS_CHECK=$(VIEWS_CHECK) LANE_MODELS=$(VIEWS_CHECK_MODELS) \
	  VIEW=$(call view_word,1,$@) SIGNOFF_MODE=$(call view_word,2,$@) CORNER=$(call view_word,3,$@) \
	  $(call view_check_tool,$@) -no_init -threads $(THREADS) -exit scripts/views_check.tcl > $(call view_check_log,$@) 2>&1 \
	  || { tail -n 30 $(call view_check_log,$@); exit 1; }

# The top's abstract read back against the die and notch of its final DEF
.PHONY: views-check-lef
views-check-lef:
	@mkdir -p $(VIEWS_CHECK)
	python3 scripts/lef_check.py --def $(TOP_BUILD)/final.def $(TOP_VIEWS)/travertine_eye.lef | tee $(VIEWS_CHECK)/lef_check.log

views-check: views-check-lef $(VIEWS_CHECK_RUNS)
	env VIEW=compare VIEWS_CHECK=$(VIEWS_CHECK) VIEWS_REPORT=$(VIEWS)/views_check.txt tclsh scripts/views_check.tcl
