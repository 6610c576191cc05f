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

# Hand-off views of both levels, one folder an outline
VIEWS_DIR         = $(CURDIR)/build/views/$(OUTLINE)

.PHONY: partition-synth partition-floorplan partition-gpl partition-place partition-check-floorplan \
        partition-cts partition-route partition-finish \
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

# ---------------------------------------------------------------- clock tree, routing, finish
partition-cts:
	TMPDIR=/tmp $(PARTITION_ORFS) cts

partition-route:
	TMPDIR=/tmp $(PARTITION_ORFS) route

partition-finish:
	TMPDIR=/tmp $(PARTITION_ORFS) finish

# ---------------------------------------------------------------- hand-off views
# The parasitics handed off are sign-off's own, one file a corner, because
# its extraction adds the via resistance that the kit's rules lack. The
# level's sign-off run must therefore be newer than its database.
# $(1) level, $(2) routed database
define signoff_spef
	for pair in slow:SS typical:TT fast:FF; do \
	  spef=$(CURDIR)/build/signoff/$(1)-$(OUTLINE)/parasitics/$${pair#*:}.spef; \
	  if [ ! $$spef -nt $(2) ]; then \
	    echo "$$spef is missing or older than $(2): run sign-off of $(1) first"; exit 1; \
	  fi; \
	  cp $$spef $(VIEWS_DIR)/$(1)_$${pair%%:*}.spef || exit 1; \
	done
endef

# Timing views one corner a session, and the constraints of each mode
partition-views: $(PARTITION_RESULTS)/6_final.odb
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_SDC=$(CURDIR)/constraints/mvm_partition_views.sdc \
	    $(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_views.tcl \
	      RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	for mode in func shift; do \
	  VIEW_MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) \
	  VIEW_SDC=$(CURDIR)/constraints/mvm_partition_$$mode.sdc \
	    $(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/mode_sdc.tcl \
	      RUN_LOG_NAME_STEM=7_sdc_$$mode || exit 1; \
	done
	$(call signoff_spef,mvm_partition,$<)
	cp $(PARTITION_RESULTS)/6_final.gds $(VIEWS_DIR)/mvm_partition.gds
	cp $(PARTITION_RESULTS)/6_final.v $(VIEWS_DIR)/mvm_partition.v
	ls -l $(VIEWS_DIR)

# ---------------------------------------------------------------- scan shift simulation, and its broken twin
partition-scan-sim: partition-finish
	OUTLINE=$(OUTLINE) scripts/scan_shift_sim.sh $(PARTITION_RESULTS)/6_final.odb

partition-scan-sim-bad:
	if BREAK_CHAIN=5 OUTLINE=$(OUTLINE) scripts/scan_shift_sim.sh; then \
	  echo "scan shift simulation passed a cut chain"; exit 1; \
	fi
