# ==========================================================================
# config.mk  ORFS settings of mvm_partition
# ==========================================================================

PARTITION_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT ?= $(abspath $(PARTITION_FLOW_DIR)/../..)
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts

# --------------------------------------------------------------- design
export DESIGN_NAME     = mvm_partition
export DESIGN_NICKNAME = mvm_partition
export PLATFORM        = asap7
export OUTLINE        ?= base
export FLOW_VARIANT   ?= $(OUTLINE)

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
                         mvm_pkg.sv \
                         mvm_clock_gate.sv \
                         mvm_sram_256x128.sv \
                         mvm_sram_256x64.sv \
                         mvm_regfile_64x64.sv \
                         mvm_request_intake.sv \
                         mvm_walk_engine.sv \
                         mvm_completion.sv \
                         mvm_result_return.sv \
                         mvm_insert_apply.sv \
                         mvm_partition.sv)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/mvm_partition_flow.sdc

# The kit's memories have typical views only, which the SDC derates.
MEMORIES               = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# --------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The platform assigns DONT_USE_CELLS after this file is read, so the list
# is overridden whole. DFFHQx4 has no scan twin and must stay unused.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# --------------------------------------------------------------- floorplan
include $(PARTITION_FLOW_DIR)/$(OUTLINE).mk

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_macros.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/partition_pins.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/partition_pdn.tcl
export MACRO_HALO          = 1.0
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# --------------------------------------------------------------- corners
# Slow for setup and hold, fast for hold. The memories have a typical view
# only, which both corners take and the SDC derates.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/partition_rc.tcl
export SETUP_SLACK_MARGIN    = 10
export HOLD_SLACK_MARGIN     = 15

# --------------------------------------------------------------- placement
export PLACE_DENSITY          = 0.50
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/partition_global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/connect_supplies.tcl

# --------------------------------------------------------------- clock tree
# Port budgets count from the built tree, so the flow's own repair after
# the tree is replaced by one that reads the SDC again.
export PARTITION_SDC          = $(PROJECT_ROOT)/constraints/mvm_partition_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# No non-default rule on the tree: the 16 walk contexts' gated trees share
# one region, and their double-spaced root nets left detailed routing with
# shorts and spacing errors there (runs/mvm_partition_base_route.rst 7).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/partition_pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/partition_post_cts.tcl

# --------------------------------------------------------------- routing and finish
# Nets that meet a macro need more rounds of rip-up than the stock 30 to
# find their way round it. In the present floorplan global routing still
# stops at about 3,600 overflowing cells around the head table and the
# stashes.
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/partition_pre_grt.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# After detailed routing, hold buffers are taken off paths that are below
# a setup margin at SS on the extracted wires where their hold slack
# allows, and the merged nets are routed again (partition_eco.tcl, from
# post_detail_route.tcl).
export ECO_AFTER_ROUTE       = 1
export ECO_ROUTE_PRE_TCL     = $(PRE_GLOBAL_ROUTE_TCL)
export ECO_SETUP_MARGIN      = 20
export ECO_HOLD_MARGIN       = 30
# Then a clock leaf buffer whose registers read more than 50 ps of clock
# slew at SS on the extracted wires moves to the middle of them, its nets
# are routed again, and hold is repaired again to 10 ps at both corners
# (partition_clock_eco.tcl). The limit is 60 ps at TT; wire-bound slews
# read within 3 ps of it at SS. Neither outline's other trees come near:
# the base partition's worst is 42 ps at SS. The hold margin is below the
# routing stage's 15 ps, so that few cells join the routed design.
export CLOCK_ECO_AFTER_ROUTE = 1
export CLOCK_ECO_SLEW_LIMIT  = 50
export CLOCK_ECO_HOLD_MARGIN = 10
# post_detail_route.tcl counts the router's violations and can rip them
# up and route them again (drc_repair.tcl). In its first trial
# (runs/mvm_partition_base_route.rst, section 6) the router read 2,183
# violations in the round's first iteration and 111 after its sixth,
# against 26 before the round, and a round keeps its own result, so the
# rounds are off until they keep the better of the two.
export DRC_REPAIR_ROUNDS            = 0
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl
export POST_FILLCELL_TCL     = $(FLOW_SCRIPTS)/connect_supplies.tcl
export GDS_ALLOW_EMPTY       = fake.*

# --------------------------------------------------------------- run
# Detailed routing repeats exactly at a fixed thread count only
export NUM_CORES = 6
export OR_SEED   = 7
