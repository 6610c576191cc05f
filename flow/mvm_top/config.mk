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
# Two sets of abstract and per-corner timing views of the partition:
# - early views, written from the partition's clock-tree database
#   (4_cts.odb, on placement parasitics), which the top reads from
#   synthesis to its clock tree, so that the top is built while the
#   partition is routed;
# - final views, written from the routed partition (6_final.odb with its
#   SPEF), which the top reads from global routing on and which sign-off
#   reads. The repair after global routing therefore works on the final
#   views and takes up the early views' error in clock latency.
# The pins and obstructions of the two abstracts must be the same, since
# the top is placed on the early one; the rule of the final views stops
# if they differ (scripts/compare_abstracts.sh).
PARTITION_RESULTS     ?= $(PROJECT_ROOT)/build/flow/results/asap7/mvm_partition/$(OUTLINE)
PARTITION_EARLY_ODB    = $(PARTITION_RESULTS)/4_cts.odb
PARTITION_FINAL_ODB    = $(PARTITION_RESULTS)/6_final.odb
PARTITION_FINAL_VIEWS  = $(abspath $(WORK_HOME))/partition/$(OUTLINE)
PARTITION_EARLY_VIEWS  = $(PARTITION_FINAL_VIEWS)/early

# The stages from global routing on read the final views. Their recipes
# run as do-* goals, whose rules check no prerequisites, so the stages
# before them keep the early views as prerequisites in every invocation.
TOP_LATE_GOALS = do-5_% do-6_% do-gds do-gds-merged do-finish do-final
ifneq ($(filter $(TOP_LATE_GOALS),$(MAKECMDGOALS)),)
TOP_VIEW_SET ?= final
endif
TOP_VIEW_SET ?= early
ifeq ($(TOP_VIEW_SET),final)
export PARTITION_VIEWS = $(PARTITION_FINAL_VIEWS)
else
export PARTITION_VIEWS = $(PARTITION_EARLY_VIEWS)
endif

# The top's database reads the routing abstract, whose M5 obstruction is
# given as a routing obstruction of the top instead (top_keepouts.tcl).
# It is the early one in every stage (see above).
export ADDITIONAL_LEFS = $(PARTITION_EARLY_VIEWS)/mvm_partition_route.lef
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

export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/top_synth_keep.tcl
export POST_SYNTH_TCL         = $(FLOW_SCRIPTS)/scan_swap.tcl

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
# The pin registers and the lane logic are placed by top_anchors.tcl and
# held while global placement puts the gates between them. The placer
# still diverges (GPL-0305) below an overflow of about 0.5 in this core,
# where the partitions leave 7% free in strips a few microns wide, so it
# stops at 0.55. top_channel_repeaters.tcl then puts the long nets'
# repeaters in the channels, top_evacuate.tcl moves the cells that still
# lie over a partition out to its nearest edge, and the detailed placer
# legalizes (both from top_detail_place.tcl).
# The port buffers are inserted by the hook, and timing-driven mode is off
# because its first step would remove them.
export PLACE_DENSITY          = 0.60
export DONT_BUFFER_PORTS      = 1
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS  = -overflow 0.55
export DETAIL_PLACEMENT_ARGS  = -max_displacement {150 60}
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/top_anchors.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/top_global_place.tcl
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/top_resize.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/connect_supplies.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/top_detail_place.tcl
# With TOP_STRIP_SPREAD = 1 the west strip's cells are spread east, band
# by band, before detailed placement (top_strip_spread.tcl): detailed
# routing's violations lie where the strip's lane logic is packed at x 15
# to 25 um while x 30 to 36 um stays nearly empty
# (runs/mvm_top_base_route.rst 6.19). Its first trial lost hold (-111.4 ps
# at the routing stage, 6.20) because the routing stage routed the old
# trunk's west branch 92 um longer, which moved 7,300 registers 85 ps
# later than the tree stage had balanced them, not because of the spread
# (6.22). The trunk of the second clock distribution does not run along
# the spine.
export TOP_STRIP_SPREAD      ?= 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/connect_supplies.tcl

# --------------------------------------------------------------- scan
# Chains of each clock, as clock:first scan port:count
export TOP_SCAN_CHAINS = clk_core:64:4 clk_fab:68:2

# --------------------------------------------------------------- clock tree
# Each clock is split into zones whose taps hang on a fixed trunk of one
# buffer type (top_pre_cts.tcl, doc/spec.rst 7.5), the tree builder builds
# the nets below the clock gates and zone buffers, and the partitions'
# clock pins hang on their column's trunk node. Port budgets count from the
# built tree, so the flow's own repair after the tree is replaced by one
# that reads the SDC again.
export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/top_rc.tcl
export TOP_SDC                = $(PROJECT_ROOT)/constraints/mvm_top_func.sdc
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_post_cts.tcl

# --------------------------------------------------------------- routing and finish
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/top_grt_repair.tcl
# Before the stage routes, the nets that the tree stage's routes show too
# slow are repaired and every endpoint short of hold gets hold cells, as
# far as its setup slack allows, on those routes (top_grt_repair.tcl). The
# stage's repair after routing runs setup without taking buffers off, and
# no hold repair: the resizer alone took 74 minutes for slew and about 5 s
# an endpoint for 2,334 hold endpoints, and with buffer removal its setup
# repair took the hold cells off again (runs/mvm_top_base_route.rst 6.13).
# Where setup and hold cannot both be met, the clock's skew between the
# corners is the cause (same section).
export TOP_PRE_GRT_REPAIR         = 1
# An aim of 40 ps above the hold margin where setup allowed served 16,099
# endpoints with 25,511 cells, since most register pairs lie within 55 ps
# of hold, so the pass aims at the margin alone.
export TOP_HOLD_FIX_EXTRA         = 0
export TOP_GRT_HOLD_REPAIR        = 0
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# With TOP_ROUTED_CLOCK = 1 the tree stage global-routes the placed tree
# with the same settings, so that its balance and repair read routed clock
# wires (top_post_cts.tcl). Off: in its trial the balance evened out the
# zones' means at routed parasitics, but the registers' arrivals still
# spread over 795 ps, and repair_design stopped with EST-0104
# (runs/mvm_top_base_route.rst 6.11).
export TOP_ROUTED_CLOCK       = 0
# With TOP_GRT_BALANCE = 1 the tree stage ends by global-routing the
# repaired design and balancing the clock again on routed wires and the
# final views' insertion (top_grt_balance.tcl), so the tree stage then
# waits for the routed partition's views.
export TOP_GRT_BALANCE        = 1
export TOP_BALANCE_VIEWS      = $(PARTITION_FINAL_VIEWS)
export TOP_CLOCK_ROUTE_PRE_TCL = $(FLOW_SCRIPTS)/top_pre_grt.tcl
export TOP_CLOCK_ROUTE_LAYERS  = -signal $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) -clock $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TOP_CLOCK_ROUTE_ARGS    = $(GLOBAL_ROUTE_ARGS)
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl
# After detailed routing, in the same session, hold cells go in at every
# endpoint below TOP_ECO_HOLD_MARGIN ps of hold slack and the nets over the
# slew limit less TOP_ECO_SLEW_MARGIN % are repaired, on the extracted
# wires, with the routed cells locked; the changed nets are routed again
# (top_eco.tcl). The routed design before the repair is kept as
# 5_2_route_before_eco.odb.
# Off: on the routed top of commit 9a94278 (40,056 violations after the
# 0th iteration) the repair put in 315 cells, and its detailed routing
# stopped halfway through its 0th iteration with DRT-1231 (pins of two
# routed flops left without an access point), with 85,941 violations
# counted (runs/mvm_top_base_route.rst 6.21). The routed design as the
# router left it goes on to fill. top_eco.tcl now keeps a site free beside
# each new cell and routes again the nets of the routed cells next to
# them; that version has not run yet.
export TOP_ECO_AFTER_ROUTE   = 0
# Detailed routing runs the router's own iterations (the platform's
# bound of 64). The ECO's second detailed routing is bounded at its 0th
# iteration, and the antenna repair after detailed routing is skipped,
# since each would run the stage's iterations again over the violations
# left; the antenna repair after global routing stays, and the router's
# antenna check and sign-off report what is left. Bounded at its 0th
# iteration, the routing of the first routed top left 40,056 violations
# (runs/mvm_top_base_route.rst 6.21); the iterations of the second clock
# distribution's run are in runs/mvm_top_base_clock.rst.
export TOP_ECO_ROUTE_END_ITERATION   = 0
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export TOP_ECO_HOLD_MARGIN   = 5
export TOP_ECO_SLEW_MARGIN   = 10
# Tie cells left without a load by the scan stitch are taken out before
# filler placement (top_dangling_ties.tcl).
export PRE_FILLCELL_TCL      = $(FLOW_SCRIPTS)/top_dangling_ties.tcl
export POST_FILLCELL_TCL     = $(FLOW_SCRIPTS)/connect_supplies.tcl
export ADDITIONAL_GDS        = $(PARTITION_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY       = fake.*

# --------------------------------------------------------------- run
export NUM_CORES = 6
export OR_SEED   = 7

# --------------------------------------------------------------- partition view rules
# One openroad session for each corner, because a view written with
# several corners loaded takes the slow clock-to-output.
VIEW_NAMES               = .lef _route.lef _slow.lib _typical.lib _fast.lib
PARTITION_EARLY_VIEW_FILES = $(addprefix $(PARTITION_EARLY_VIEWS)/mvm_partition,$(VIEW_NAMES))
PARTITION_FINAL_VIEW_FILES = $(addprefix $(PARTITION_FINAL_VIEWS)/mvm_partition,$(VIEW_NAMES))

# $(1) database, $(2) folder
define write_partition_views
	@test -f $(1) || (echo "No database of mvm_partition at $(1)"; false)
	mkdir -p $(2)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner PARTITION_ODB=$(1) PARTITION_VIEWS=$(2) \
	    $(OPENROAD_CMD) $(FLOW_SCRIPTS)/top_partition_views.tcl \
	    > $(2)/views_$$corner.log 2>&1 \
	    || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
	done
endef

$(PARTITION_EARLY_VIEW_FILES) &: $(PARTITION_EARLY_ODB) $(FLOW_SCRIPTS)/top_partition_views.tcl
	$(call write_partition_views,$(PARTITION_EARLY_ODB),$(PARTITION_EARLY_VIEWS))

$(PARTITION_FINAL_VIEW_FILES) &: $(PARTITION_FINAL_ODB) $(FLOW_SCRIPTS)/top_partition_views.tcl $(PARTITION_EARLY_VIEW_FILES)
	$(call write_partition_views,$(PARTITION_FINAL_ODB),$(PARTITION_FINAL_VIEWS))
	$(PROJECT_ROOT)/scripts/compare_abstracts.sh $(PARTITION_EARLY_VIEWS) $(PARTITION_FINAL_VIEWS)

# Global routing is the first stage that reads the final views, and the
# tree stage's second balance reads their insertion.
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/5_1_grt.odb: $(PARTITION_FINAL_VIEW_FILES)
ifeq ($(TOP_GRT_BALANCE),1)
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/4_1_cts.odb: $(PARTITION_FINAL_VIEW_FILES)
endif
