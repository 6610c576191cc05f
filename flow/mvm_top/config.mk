# ==========================================================================
# config.mk  ORFS settings of mvm_top
# ==========================================================================

TOP_FLOW_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts

# --------------------------------------------------------------- design
export DESIGN_NAME     = mvm_top
export DESIGN_NICKNAME = mvm_top
export PLATFORM        = asap7
export OUTLINE        ?= base
export FLOW_VARIANT   ?= $(OUTLINE)

# The partition is a black box here. Its ports come from its Liberty view,
# which the slang frontend takes for the module.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
                         mvm_pkg.sv \
                         mvm_clock_gate.sv \
                         mvm_reset_sync.sv \
                         mvm_lane_stage.sv \
                         mvm_result_fifo.sv \
                         mvm_insert_east.sv \
                         mvm_fab_pass.sv \
                         mvm_top.sv)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/mvm_top_func.sdc

# --------------------------------------------------------------- partition views
# Abstract and per-corner timing views of the partition, written from the
# newest database of the partition's own run.
PARTITION_RESULTS     ?= $(PROJECT_ROOT)/build/flow/results/asap7/mvm_partition/$(OUTLINE)
PARTITION_STAGES       = 6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp 3_2_place_iop
export PARTITION_ODB  ?= $(firstword $(wildcard $(foreach stage,$(PARTITION_STAGES),$(PARTITION_RESULTS)/$(stage).odb)))
export PARTITION_VIEWS = $(abspath $(WORK_HOME))/partition/$(OUTLINE)

export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/mvm_partition.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/mvm_partition_slow.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/mvm_partition_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/mvm_partition_fast.lib

# --------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = mvm_partition
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The platform assigns DONT_USE_CELLS after this file is read, so the list
# is overridden whole. DFFHQx4 has no scan twin and must stay unused.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# --------------------------------------------------------------- floorplan
include $(TOP_FLOW_DIR)/$(OUTLINE).mk

export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/top_die.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/top_partitions.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_keepouts.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL         = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export IO_PLACER_H          = M4
export IO_PLACER_V          = M7

# --------------------------------------------------------------- placement
export PLACE_DENSITY         = 0.60

# The partitions leave 7% of the core free, in strips a few microns wide.
# Global placement diverged (GPL-0305) below an overflow of about 0.35 at
# every density, step and bin setting tried, so it stops at 0.4 and the
# detailed placer is allowed to carry cells the rest of the way out of the
# partition outlines.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.4
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 60}
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# --------------------------------------------------------------- run
export NUM_CORES = 4
export OR_SEED   = 7

# --------------------------------------------------------------- partition view rules
# One openroad session for each corner, because a view written with
# several corners loaded takes the slow clock-to-output.
PARTITION_VIEW_FILES = $(addprefix $(PARTITION_VIEWS)/mvm_partition, .lef _slow.lib _typical.lib _fast.lib)

$(PARTITION_VIEW_FILES) &: $(PARTITION_ODB) $(FLOW_SCRIPTS)/top_partition_views.tcl
	@test -n "$(PARTITION_ODB)" || (echo "No database of mvm_partition under $(PARTITION_RESULTS)"; false)
	mkdir -p $(PARTITION_VIEWS)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD_CMD) $(FLOW_SCRIPTS)/top_partition_views.tcl \
	    > $(PARTITION_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(PARTITION_VIEWS)/views_$$corner.log; exit 1; }; \
	done
