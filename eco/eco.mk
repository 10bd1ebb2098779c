# Testbench sources: the locked testbench with ECO 1's bench patch, and at
# the 18 Gsym/s grade with the grade's patches after it
# The RTL carries ECO 1's saturation flags since release 1.2, and the patch
# adds their tests, so both levels run the patched testbench. The RTL is read
# in place, and only tb/ and the design descriptions are copied.

SOURCES := $(BUILD)/sources
SOURCES_DESIGN := $(SOURCES)/design.json
SOURCES_LANE_DESIGN := $(SOURCES)/designs/eye_lane.json
BENCH_PATCHES := eco/tb.patch
# The 18 Gsym/s grade's bench: the same bench at the grade's clocks.
ifeq ($(GRADE),18g)
BENCH_PATCHES += eco/tb_18g.patch eco/design_18g.patch
endif
# The RF64 derivative's bench: the same bench on the design with its memory wrapper.
ifeq ($(GRADE),rf64)
BENCH_PATCHES += eco/design_rf64.patch
endif
SOURCES_INPUTS = $(sort $(shell find tb -type f)) design.json designs/eye_lane.json $(BENCH_PATCHES) scripts/eco_sources.py

.PHONY: sources
sources: $(SOURCES_DESIGN)

$(SOURCES)/inputs.sum: FORCE
	$(call content_sum,$(SOURCES_INPUTS),$(BENCH_PATCHES))

# Every hunk must apply exactly, without fuzz, so that a patch that no longer
# matches the locked testbench fails here rather than testing something else.
$(SOURCES_DESIGN): $(SOURCES)/inputs.sum
	rm -rf $(SOURCES)/tb $(SOURCES)/designs $(SOURCES)/patched
	mkdir -p $(SOURCES)/patched/designs
	cp -r tb design.json $(SOURCES)/patched/
	cp designs/eye_lane.json $(SOURCES)/patched/designs/
	for patch_file in $(BENCH_PATCHES); do \
	  echo "patch $$patch_file"; \
	  patch -d $(SOURCES)/patched -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file; \
	done
	mkdir -p $(SOURCES)/designs
	python3 scripts/eco_sources.py $(SOURCES)/patched/designs/eye_lane.json $(SOURCES)/patched $(SOURCES_LANE_DESIGN)
	python3 scripts/eco_sources.py $(SOURCES)/patched/design.json $(SOURCES)/patched $@
