# ==========================================================================
# partition.mk  Make targets of the mvm_partition flow
# ==========================================================================
# Included by the project Makefile, or run alone with
# make -f flow/partition.mk partition-gpl

FLOW_HOME        ?= /opt/orfs/flow
OUTLINE          ?= base
PARTITION_WORK    = $(CURDIR)/build/flow
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/mvm_partition/$(OUTLINE)
PARTITION_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(CURDIR)/flow/mvm_partition/config.mk \
                      WORK_HOME=$(PARTITION_WORK) OUTLINE=$(OUTLINE)
PARTITION_CHECK   = TMPDIR=/tmp $(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_gpl.tcl

PARTITION_VIEWS   = $(CURDIR)/build/views

.PHONY: partition-synth partition-floorplan partition-gpl partition-place partition-check-floorplan \
        partition-views partition-scan-sim partition-scan-sim-bad

partition-synth:
	TMPDIR=/tmp $(PARTITION_ORFS) synth

partition-floorplan:
	TMPDIR=/tmp $(PARTITION_ORFS) floorplan

# ---------------------------------------------------------------- through global placement, checked
partition-gpl:
	TMPDIR=/tmp $(PARTITION_ORFS) $(PARTITION_RESULTS)/3_3_place_gp.odb
	CHECK_SDC=$(CURDIR)/constraints/mvm_partition_flow.sdc \
	  $(PARTITION_CHECK) RUN_LOG_NAME_STEM=3_3_check_flow
	CHECK_SDC=$(CURDIR)/constraints/mvm_partition_func.sdc \
	  $(PARTITION_CHECK) RUN_LOG_NAME_STEM=3_3_check_func
	CHECK_SDC=$(CURDIR)/constraints/mvm_partition_shift.sdc CHECK_CLOCKING=0 \
	  $(PARTITION_CHECK) RUN_LOG_NAME_STEM=3_3_check_shift

# ---------------------------------------------------------------- detailed placement and floorplan targets
partition-place: partition-gpl
	TMPDIR=/tmp $(PARTITION_ORFS) place
	$(MAKE) -f $(CURDIR)/flow/partition.mk partition-check-floorplan

partition-check-floorplan:
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_6_check_floorplan

# ---------------------------------------------------------------- views for the top, one corner a session
partition-views: $(PARTITION_RESULTS)/6_final.odb
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(PARTITION_VIEWS) \
	  VIEWS_SDC=$(CURDIR)/constraints/mvm_partition_views.sdc \
	    $(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_views.tcl \
	      RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(PARTITION_RESULTS)/6_final.gds $(PARTITION_RESULTS)/6_final.v $(PARTITION_VIEWS)/
	ls -l $(PARTITION_VIEWS)

# ---------------------------------------------------------------- scan shift simulation, and its broken twin
partition-scan-sim:
	scripts/scan_shift_sim.sh

partition-scan-sim-bad:
	if BREAK_CHAIN=5 scripts/scan_shift_sim.sh; then \
	  echo "scan shift simulation passed a cut chain"; exit 1; \
	fi
