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

.PHONY: partition-synth partition-floorplan partition-gpl partition-place partition-check-floorplan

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
