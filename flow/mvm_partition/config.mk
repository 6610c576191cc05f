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

# --------------------------------------------------------------- placement
export PLACE_DENSITY          = 0.50
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/connect_supplies.tcl

# --------------------------------------------------------------- run
export NUM_CORES = 6
export OR_SEED   = 7
