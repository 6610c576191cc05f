# ============================================================================
# Makefile  Model, bench, flow stages and sign-off of Kumasi-MVM
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
OUTLINE   ?= base
OUTLINES   = base narrow
export TMPDIR := /tmp

ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OUTLINE=$(OUTLINE)
TOP       = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mvm_top/config.mk WORK_HOME=$(CURDIR)/build/flow_top

TOP_RESULTS       = build/flow_top/results/asap7/mvm_top/$(OUTLINE)

.PHONY: all model cases bench mutants ci signoff signoff-outline signoff-partition signoff-top \
        top-synth top-floorplan top-place top-cts top-route top-finish top-views views \
        check-floorplan check-floorplan-bad early-partition early-top \
        check-reset-x check-reset-x-bad check-slvt-synth check-slvt-final check-slvt-bad \
        check-ir-split check-ir-split-bad top-check-floorplan top-check-floorplan-bad coverage \
        flat-timing flat-timing-estimate flat-timing-bad check-scan-in-func check-scan-in-func-bad \
        top-scan-sim top-scan-sim-bad \
        compare-pins compare-pins-bad compare-abstracts-bad

all: partition-finish top-finish

# ---------------------------------------------------------------- models and bench
model:
	$(MAKE) -C model

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/mvm_top.toml --only lock,design,bench --out build/signoff/bench_top

mutants:
	signoff run signoff/mvm_top.toml --only mutants --out build/signoff/mutants_top

coverage:
	signoff run signoff/mvm_top.toml --only coverage --out build/signoff/coverage_top

# ---------------------------------------------------------------- partition flow
include flow/partition.mk

# ---------------------------------------------------------------- top flow
# The top reads the partition's early views (from its clock-tree database)
# up to its placement and the final views (from the routed partition) in
# the second balance that ends its tree stage and from global routing on
# (flow/mvm_top/config.mk). Once `make partition-cts` has run,
# `make partition-finish` and `make top-place` can run side by side.
top-synth: partition-cts
	$(TOP) synth

top-floorplan: partition-cts
	$(TOP) floorplan

top-place: partition-cts
	$(TOP) place
	$(TOP) place_repair_timing

top-cts: partition-finish
	$(TOP) cts

top-route: partition-finish
	$(TOP) route

top-finish: partition-finish
	$(TOP) finish

# ---------------------------------------------------------------- own checks
check-floorplan: partition-place

check-floorplan-bad: partition-place
	scripts/check_floorplan_bad.sh

early-partition: partition-place
	signoff run signoff/mvm_partition.toml --early $(PARTITION_RESULTS)/3_place.odb --out build/signoff/early_partition

early-top: top-synth
	signoff run signoff/mvm_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

check-reset-x:
	scripts/check_reset_x.sh

check-reset-x-bad:
	scripts/check_reset_x_bad.sh

check-slvt-synth: partition-synth top-synth
	scripts/check_slvt.py $(PARTITION_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v

check-slvt-final: partition-finish top-finish
	scripts/check_slvt.py $(PARTITION_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v

check-slvt-bad:
	scripts/check_slvt_bad.sh

check-ir-split: partition-finish top-finish
	OUTLINE=$(OUTLINE) scripts/check_ir_split.py

check-ir-split-bad:
	scripts/check_ir_split_bad.sh

top-check-floorplan:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan_top.tcl RUN_LOG_NAME_STEM=3_6_check_floorplan_top

top-check-floorplan-bad:
	OUTLINE=$(OUTLINE) scripts/check_floorplan_top_bad.sh

flat-timing: partition-finish top-finish
	OUTLINE=$(OUTLINE) scripts/flat_timing.sh

flat-timing-estimate:
	OUTLINE=$(OUTLINE) scripts/flat_timing.sh --estimate

flat-timing-bad:
	tests/cases/flat_timing/run_bad.sh --estimate

check-scan-in-func: partition-finish
	OUTLINE=$(OUTLINE) scripts/check_scan_in_func.sh

# Scan shift through all 70 chains of the routed top with its eight
# partitions at gate level (about an hour), and the same with a top chain
# cut (must fail)
top-scan-sim: partition-finish top-finish
	OUTLINE=$(OUTLINE) scripts/top_scan_shift_sim.sh

top-scan-sim-bad: partition-finish top-finish
	if BREAK_CHAIN=65 OUTLINE=$(OUTLINE) scripts/top_scan_shift_sim.sh; then \
	  echo "top scan shift simulation passed a cut chain"; exit 1; \
	fi

check-scan-in-func-bad: partition-finish
	if OUTLINE=$(OUTLINE) scripts/check_scan_in_func.sh --bad; then \
	  echo "check_scan_in_func passed with test_mode as the enable"; exit 1; \
	fi

# Newest database of each outline's top, whatever OUTLINE is
BASE_TOP_RESULTS   ?= build/flow_top/results/asap7/mvm_top/base
NARROW_TOP_RESULTS ?= build/flow_top/results/asap7/mvm_top/narrow
TOP_STAGES          = 6_final 5_route 4_cts 3_place 2_floorplan
newest_top          = $(or $(firstword $(wildcard $(foreach stage,$(TOP_STAGES),$(1)/$(stage).odb))),$(1)/2_floorplan.odb)

compare-pins:
	scripts/compare_pins.py $(call newest_top,$(BASE_TOP_RESULTS)) $(call newest_top,$(NARROW_TOP_RESULTS))

compare-pins-bad:
	tests/cases/compare_pins/run_bad.sh

compare-abstracts-bad:
	tests/cases/compare_abstracts/run_bad.sh

ci:
	scripts/ci.sh

# ---------------------------------------------------------------- hand-off views
# The top's timing views are written one corner a session, each on the
# partition's final view of that corner. The views of both levels go to
# build/views/OUTLINE.
top-views: $(TOP_RESULTS)/6_final.odb
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	    $(TOP) run TOP_VIEW_SET=final RUN_SCRIPT=$(CURDIR)/scripts/top_views.tcl \
	      RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	for mode in func shift; do \
	  VIEW_MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) \
	  VIEW_SDC=$(CURDIR)/constraints/mvm_top_$$mode.sdc \
	    $(TOP) run TOP_VIEW_SET=final RUN_SCRIPT=$(CURDIR)/scripts/mode_sdc.tcl \
	      RUN_LOG_NAME_STEM=7_sdc_$$mode || exit 1; \
	done
	$(call signoff_spef,mvm_top,$<)
	cp $(TOP_RESULTS)/6_final.odb $(VIEWS_DIR)/mvm_top.odb
	cp $(TOP_RESULTS)/6_final.gds $(VIEWS_DIR)/mvm_top.gds
	cp $(TOP_RESULTS)/6_final.v $(VIEWS_DIR)/mvm_top.v
	ls -l $(VIEWS_DIR)

views: partition-views top-views

# ---------------------------------------------------------------- sign-off
signoff-partition: partition-finish
	signoff run signoff/mvm_partition.toml -D outline=$(OUTLINE) --out build/signoff/mvm_partition-$(OUTLINE)

signoff-top: top-finish
	signoff run signoff/mvm_top.toml -D outline=$(OUTLINE) --out build/signoff/mvm_top-$(OUTLINE)

# Sign-off of one outline, in this order
signoff-outline: signoff-partition signoff-top partition-check-floorplan top-check-floorplan \
                 partition-scan-sim top-scan-sim check-scan-in-func check-slvt-final \
                 check-ir-split flat-timing
.NOTPARALLEL: signoff-outline

# Each outline runs under make -k, so a failed step skips only the steps
# that need what it builds, and every other step still runs. make signoff
# then exits non-zero if any step of either outline or of the last two
# failed.
signoff:
	failed=""; \
	for outline in $(OUTLINES); do \
	  $(MAKE) -k OUTLINE=$$outline signoff-outline || failed="$$failed $$outline"; \
	done; \
	$(MAKE) -k compare-pins check-reset-x || failed="$$failed compare-pins/check-reset-x"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed in$$failed"; exit 1; fi
