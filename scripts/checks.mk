# The project's own sign-off scripts, on the final databases of both levels

STA ?= sta
OPENROAD ?= openroad
CHECKS := $(BUILD)/checks
CHECK_LEVELS := eye_lane travertine_eye
# RF64's partition is the 17 Gsym/s part's, whose own checks time it.
ifeq ($(GRADE),rf64)
CHECK_LEVELS := travertine_eye
endif
CHECK_CORNERS := slow fast
CHECK_MODES := func shift

# A check passes only when its tool exits 0 and its last line says PASS, so
# a crash or a cut-off log fails it.
# $(1) command, $(2) log name
define own_check
	@mkdir -p $(CHECKS)
	@echo "$(2) -> $(CHECKS)/$(2).log"
	@status=0; $(1) > $(CHECKS)/$(2).log 2>&1 || status=$$?; \
	  tail -n 1 $(CHECKS)/$(2).log; \
	  test $$status -eq 0 && tail -n 1 $(CHECKS)/$(2).log | grep -q '^PASS'
endef

sta_session = env PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) MEMORY=$(MEMORY) $(2) $(STA) -no_init -threads $(THREADS) -exit scripts/$(1)

.PHONY: own-checks check-gray check-clocks check-flat check-utilization check-slvt check-scan

own-checks:
	$(MAKE) -k check-gray check-clocks check-flat check-utilization check-slvt check-scan check-reset

# Gray pointer buses, one session a level and corner
GRAY_RUNS := $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),gray-$(level)-$(corner)))
.PHONY: $(GRAY_RUNS)
$(GRAY_RUNS): gray-%:
	$(call own_check,$(call sta_session,gray_bus_report.tcl,LEVEL=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*))),gray_bus_report_$*)

check-gray: $(GRAY_RUNS)
	cat $(foreach run,$(GRAY_RUNS),$(CHECKS)/gray_bus_report_$(subst -,_,$(patsubst gray-%,%,$(run))).txt) \
	  > $(CHECKS)/gray_bus_report.txt

# Clock insertion and skew
CLOCK_RUNS := $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),clocks-$(level)-$(corner)))
.PHONY: $(CLOCK_RUNS)
$(CLOCK_RUNS): clocks-%:
	$(call own_check,$(call sta_session,clock_report.tcl,LEVEL=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*))),clock_report_$*)

check-clocks: $(CLOCK_RUNS)

# Flat timing of the top, with the partitions' own netlists and parasitics
FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),flat-$(mode)-$(corner)))
.PHONY: $(FLAT_RUNS)
$(FLAT_RUNS): flat-%:
	$(call own_check,$(call sta_session,flat_timing.tcl,LEVEL=travertine_eye SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*))),flat_timing_$*)

check-flat: $(FLAT_RUNS)

# Utilization at the start and on the final layout
check-utilization:
	$(call own_check,env PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) MEMORY=$(MEMORY) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/utilization.tcl,utilization)

check-slvt:
	$(call own_check,python3 scripts/slvt_share.py --report $(CHECKS)/slvt_share.txt \
	  eye_lane=$(BUILD)/eye_lane/final.v travertine_eye=$(BUILD)/travertine_eye/final.v,slvt_share)

# Scan shift through every chain of the final netlists
# Chains are traced in the netlists themselves (scripts/scan_chains.py), and
# SCAN_PROBE names flops that must be seen holding shifted bits: by default
# the saturation and refusal flags, which release 1.1.1 chained by ECO.
SCAN_PROBE ?= u_bank_lane[0-3]_pos[0-3]\.(count_refused|saturated)\W_DFF_P_
check-scan:
	$(call own_check,env PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) MEMORY=$(MEMORY) THREADS=$(THREADS) SCAN_PROBE='$(SCAN_PROBE)' \
	  scripts/scan_shift.sh eye_lane travertine_eye,scan_shift)
