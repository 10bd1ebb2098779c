# Travertine-EYE: RTL to GDS in ASAP7, two levels (eye_lane, travertine_eye)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 4

# Configuration: 17g, the 17 Gsym/s part (the default), 18g, the 18 Gsym/s
# grade in the same outline, or rf64, the 17 Gsym/s derivative whose banks
# each hold their counters in two 64x64 register files. Each builds in a
# folder of its own, and every tool session reads GRADE from the
# environment, as the constraints do. RF64 reuses the 17 Gsym/s part's lane
# partition from build/eye_lane, so the lane's stamps keep the part's words.
GRADE ?= 17g
MEMORY := fakeregfile_128x64
LANE_ROOT := $(BUILD)
ifeq ($(GRADE),18g)
BUILD := build/18g
LANE_ROOT := $(BUILD)
GRADE_SUFFIX := _18g
GRADE_WORD := GRADE=18g
LANE_GRADE_WORD := $(GRADE_WORD)
else ifeq ($(GRADE),rf64)
BUILD := build/rf64
GRADE_SUFFIX := _rf64
GRADE_WORD := GRADE=rf64
MEMORY := fakeregfile_64x64
else ifneq ($(GRADE),17g)
$(error GRADE is 17g, 18g or rf64, not $(GRADE))
endif
export GRADE
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Sources, as the design descriptions list them
json_list = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
# RF64's top differs only in the memory wrapper, which its design patch swaps.
TOP_RTL := $(call json_list,design.json,files)
ifeq ($(GRADE),rf64)
TOP_RTL := $(subst rtl/top/sram_1r1w_128x64.sv,rtl/top/rf64/sram_1r1w_128x64.sv,$(TOP_RTL))
endif
LANE_RTL := $(call json_list,designs/eye_lane.json,files)

# Netlists and layouts
LANE_SYNTH := $(LANE_ROOT)/eye_lane/synth
TOP_SYNTH := $(BUILD)/travertine_eye/synth
LANE_NETLIST := $(LANE_SYNTH)/eye_lane.v
TOP_NETLIST := $(TOP_SYNTH)/travertine_eye.v
LANE_SDC := constraints/eye_lane.sdc
TOP_SDC := constraints/travertine_eye.sdc
LANE_PLACED := $(LANE_ROOT)/eye_lane/global_place.def
LANE_PLACED_NETLIST := $(LANE_ROOT)/eye_lane/global_place.v
LANE_FINAL := $(LANE_ROOT)/eye_lane/final.def
TOP_FINAL := $(BUILD)/travertine_eye/final.def

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates:
# $(call content_sum,FILES,WORDS) rewrites the target only when the sums or words differ.
# The sums are kept without the file names, so the same files reached through
# another build folder or a link give the same stamp.
define content_sum
	@mkdir -p $(@D)
	@{ md5sum $(1) | cut -d ' ' -f 1; echo '$(strip $(2) $(if $(filter $(LANE_ROOT)/eye_lane/%,$@),$(LANE_GRADE_WORD),$(GRADE_WORD)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# The own checks and views read the partition from BUILD/eye_lane, which
# at RF64 is a link to the 17 Gsym/s part's.
ifeq ($(GRADE),rf64)
$(BUILD)/eye_lane:
	mkdir -p $(BUILD)
	ln -sfn ../eye_lane $@
endif

.PHONY: help
help:
	@echo "make synth-lane synth-top      netlists of both levels"
	@echo "make floorplan-lane place-lane lane partition through global placement"
	@echo "make route-lane abstract-lane  lane partition to GDS and its views"
	@echo "make floorplan-top place-top route-top"
	@echo "make equiv-lane                placed lane netlist against the RTL"
	@echo "make equiv-top-final           the top's routed netlist against its own RTL"
	@echo "make equiv-top-rtl equiv-top-synth  the top's RTL and netlist against ECO 1's patched RTL (releases up to 1.4)"
	@echo "make unit-directed             the directed tests of the top's RTL"
	@echo "make GRADE=rf64 unit-rf64       the RF64 memory wrapper's unit test"
	@echo "make early                     sign-off's early checks on both levels"
	@echo "make quick                     sign-off's lock, design, bench, coverage and mutant checks"
	@echo "make ci                        what CI runs"
	@echo "make signoff [RELEASE=1]       every level from a clean build, then sign-off (with the release bars)"
	@echo "make views                     hand-off views of both levels in build/views"
	@echo "make views-check               top timed on the partition's Liberty against flat, and the top's LEF"
	@echo "make sources                   the testbench with its patch, as both levels' sign-off reads it"

# Synthesis
.PHONY: synth-lane synth-top synth
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)
synth: synth-lane synth-top

# Layout stages, whose recipes come with the layout's make include
# (layout-check holds the placed lane to the floorplan and scan targets).
.PHONY: floorplan-lane place-lane route-lane abstract-lane floorplan-top place-top route-top layout-check

# Sign-off
SIGNOFF_LEVELS := eye_lane travertine_eye
# RF64 signs off its top alone, on the 17 Gsym/s part's partition.
ifeq ($(GRADE),rf64)
SIGNOFF_LEVELS := travertine_eye
endif

.PHONY: quick early signoff views views-check
# Each grade has configurations of its own: signoff/LEVEL.toml at 17 Gsym/s,
# signoff/LEVEL_18g.toml at 18 Gsym/s.
signoff_config = signoff/$(1)$(GRADE_SUFFIX).toml
QUICK_CHECKS ?= lock,design,bench,coverage,mutants
quick: sources
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$${level}$(GRADE_SUFFIX).toml -j $(THREADS) --only $(QUICK_CHECKS) --out $(BUILD)/signoff_$${level}_quick; \
	done

# The lane's early checks read its placed netlist unless EARLY_LANE names another.
EARLY_LANE ?= $(LANE_PLACED)
ifeq ($(GRADE),rf64)
early: sources $(TOP_NETLIST)
	signoff run $(call signoff_config,travertine_eye) -j $(THREADS) --early $(TOP_NETLIST)
else
early: sources $(EARLY_LANE) $(TOP_NETLIST)
	signoff run $(call signoff_config,eye_lane) -j $(THREADS) --early $(EARLY_LANE)
	signoff run $(call signoff_config,travertine_eye) -j $(THREADS) --early $(TOP_NETLIST)
endif

# Every step runs, and the target fails at the end if any of them failed.
# make signoff builds and signs off both speed grades from a clean build, the
# 17 Gsym/s part first. Its summary, with each step's exit and verdict and
# each own check's last line, goes to build/signoff_summary.txt.
# RELEASE=1 runs each whole sign-off with the release bars (--release), so
# that one make signoff gives both the sign-off and the release verdicts.
SIGNOFF_RUN := signoff run $(if $(filter 1,$(RELEASE)),--release)
SUMMARY := $(BUILD)/signoff_summary.txt
signoff_log = $(BUILD)/logs/signoff_$(1).log
signoff_verdict = grep -E '^(SIGNOFF|PASS|FAIL|ERROR) ' $(call signoff_log,$(1)) | tail -n 1
signoff_step = if { $(1) 2>&1 | tee $(call signoff_log,$(2)); }; then result="exit 0"; else result="FAILED"; status=1; fi; \
  echo "$(GRADE) $(2): $$result$$( $(call signoff_verdict,$(2)) | sed 's/^/, /')" >> $(SUMMARY);

.PHONY: signoff-grade
signoff:
	rm -rf $(BUILD)/sources $(BUILD)/eye_lane $(BUILD)/travertine_eye $(BUILD)/signoff $(BUILD)/checks $(BUILD)/views $(BUILD)/18g $(BUILD)/rf64
	mkdir -p $(BUILD)/logs
	{ echo "make signoff at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes'), THREADS=$(THREADS)$(if $(filter 1,$(RELEASE)), RELEASE=1)"; \
	  echo "start $$(date -u '+%Y-%m-%d %H:%M:%S') UTC"; } > $(SUMMARY)
	status=0; \
	$(MAKE) GRADE=17g SUMMARY=$(abspath $(SUMMARY)) signoff-grade || status=1; \
	$(MAKE) GRADE=18g SUMMARY=$(abspath $(SUMMARY)) signoff-grade || status=1; \
	$(MAKE) GRADE=rf64 SUMMARY=$(abspath $(SUMMARY)) signoff-grade || status=1; \
	echo "end $$(date -u '+%Y-%m-%d %H:%M:%S') UTC, status $$status" >> $(SUMMARY); \
	cat $(SUMMARY); \
	exit $$status

# One grade's layout, sign-off, own checks and views, into SUMMARY. The
# directed tests of the top's RTL run with the 17 Gsym/s part, whose clocks
# they use.
# RF64 lays out its top alone on the partition that the 17 Gsym/s part's
# steps have just built and signed off, proves its routed netlist against its
# own RTL, and runs its memory wrapper's unit test.
ifeq ($(GRADE),rf64)
signoff-grade:
	mkdir -p $(BUILD)/logs
	status=0; \
	$(call signoff_step,$(MAKE) sources $(BUILD)/eye_lane,sources) \
	$(call signoff_step,$(MAKE) unit-rf64,unit_rf64) \
	$(call signoff_step,$(MAKE) route-top,layout_travertine_eye) \
	$(call signoff_step,$(MAKE) equiv-top-final,equiv_top) \
	$(call signoff_step,python3 scripts/power_sources.py $(call signoff_config,travertine_eye) $(TOP_BUILD)/power_sources.toml,power_sources) \
	$(call signoff_step,$(SIGNOFF_RUN) $(call signoff_config,travertine_eye) -j $(THREADS) --out $(BUILD)/signoff/travertine_eye,travertine_eye) \
	$(call signoff_step,$(MAKE) -k own-checks,own_checks) \
	$(call signoff_step,$(MAKE) views-top,views) \
	$(call signoff_step,$(MAKE) views-check,views_check) \
	grep -h -E '^(PASS|FAIL) ' $(call signoff_log,own_checks) $(call signoff_log,views_check) $(call signoff_log,unit_rf64) \
	  | sed 's/^/$(GRADE) /' >> $(SUMMARY) || status=1; \
	exit $$status
else
signoff-grade:
	mkdir -p $(BUILD)/logs
	status=0; \
	$(call signoff_step,$(MAKE) sources,sources) \
	$(if $(filter 17g,$(GRADE)),$(call signoff_step,$(MAKE) unit-directed,unit_directed)) \
	$(call signoff_step,$(MAKE) route-lane abstract-lane,layout_eye_lane) \
	$(call signoff_step,$(MAKE) equiv-lane-final,equiv_final) \
	$(call signoff_step,$(SIGNOFF_RUN) $(call signoff_config,eye_lane) -j $(THREADS) --out $(BUILD)/signoff/eye_lane,eye_lane) \
	$(call signoff_step,$(MAKE) route-top,layout_travertine_eye) \
	$(call signoff_step,$(MAKE) equiv-top-final,equiv_top) \
	$(call signoff_step,python3 scripts/power_sources.py $(call signoff_config,travertine_eye) $(TOP_BUILD)/power_sources.toml,power_sources) \
	$(call signoff_step,$(SIGNOFF_RUN) $(call signoff_config,travertine_eye) -j $(THREADS) --out $(BUILD)/signoff/travertine_eye,travertine_eye) \
	$(call signoff_step,$(MAKE) -k own-checks,own_checks) \
	$(call signoff_step,$(MAKE) views-lane views-top,views) \
	$(call signoff_step,$(MAKE) views-check,views_check) \
	grep -h -E '^(PASS|FAIL) ' $(call signoff_log,own_checks) $(call signoff_log,views_check) \
	  $(if $(filter 17g,$(GRADE)),$(call signoff_log,unit_directed)) | sed 's/^/$(GRADE) /' >> $(SUMMARY) || status=1; \
	exit $$status
endif

# CI
# At 17 Gsym/s: the directed tests, the quick checks, the lane through global placement with its
# checks and equivalence, and the early checks. At 18 Gsym/s: lock, design
# and bench, and the early checks on both levels' synthesized netlists. At
# RF64: the memory wrapper's unit test, lock, design and bench, and the early
# checks on the top's synthesized netlist. The configurations build in
# folders of their own, so they run side by side.
.PHONY: ci ci-17g ci-18g ci-rf64
ci:
	mkdir -p $(BUILD)/logs
	$(MAKE) ci-18g > $(BUILD)/logs/ci_18g.log 2>&1 & grade18=$$!; \
	$(MAKE) ci-rf64 > $(BUILD)/logs/ci_rf64.log 2>&1 & rf64=$$!; \
	status=0; \
	$(MAKE) ci-17g || status=1; \
	wait $$grade18 || status=1; \
	wait $$rf64 || status=1; \
	echo "18 Gsym/s grade, from $(BUILD)/logs/ci_18g.log:"; \
	cat $(BUILD)/logs/ci_18g.log; \
	echo "RF64 derivative, from $(BUILD)/logs/ci_rf64.log:"; \
	cat $(BUILD)/logs/ci_rf64.log; \
	exit $$status

ci-17g: unit-directed quick synth-lane layout-check equiv-lane synth-top early

ci-18g:
	$(MAKE) GRADE=18g QUICK_CHECKS=lock,design,bench quick
	$(MAKE) GRADE=18g EARLY_LANE=build/18g/eye_lane/synth/eye_lane.v early

ci-rf64:
	$(MAKE) GRADE=rf64 unit-rf64
	$(MAKE) GRADE=rf64 QUICK_CHECKS=lock,design,bench quick
	$(MAKE) GRADE=rf64 early

# Drop maps of the top's rails from its last whole sign-off run
TOP_SIGNOFF := $(BUILD)/signoff/travertine_eye
DROP_MAPS := doc/images/travertine_eye_drop_vdd.png doc/images/travertine_eye_drop_vss.png
.PHONY: drop-maps
drop-maps: $(DROP_MAPS)
doc/images/travertine_eye_drop_vdd.png: $(TOP_SIGNOFF)/ir/VDD.voltage.csv scripts/drop_map.py signoff/travertine_eye.toml
	python3 scripts/drop_map.py $< --rail VDD --sources signoff/travertine_eye.toml --out $@
doc/images/travertine_eye_drop_vss.png: $(TOP_SIGNOFF)/ir/VSS.voltage.csv scripts/drop_map.py signoff/travertine_eye.toml
	python3 scripts/drop_map.py $< --rail VSS --sources signoff/travertine_eye.toml --out $@

# Small picture for the README, scaled from the routed top
doc/images/travertine_eye_small.png: doc/images/travertine_eye_routed.png
	convert $< -resize 480x $@

-include tools/*.mk
-include eco/*.mk
-include scripts/checks.mk
