# ============================================================================
# mvm_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/mvm_top.limits.toml"
name    = "mvm_top-$outline"
design  = "designs/mvm_top.json"

[vars]
outline = "base"

# ---------------------------------------------------------------- results
[files]
synth = "build/flow_top/results/asap7/mvm_top/$outline/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/mvm_top/$outline/6_final.odb"
gds   = "build/flow_top/results/asap7/mvm_top/$outline/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/mvm_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mvm_top_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "mvm_partition"
lef   = "build/flow_top/partition/$outline/mvm_partition.lef"
gds   = "build/flow/results/asap7/mvm_partition/$outline/6_final.gds"
lib   = { slow = "build/flow_top/partition/$outline/mvm_partition_slow.lib", typical = "build/flow_top/partition/$outline/mvm_partition_typical.lib", fast = "build/flow_top/partition/$outline/mvm_partition_fast.lib" }
model = ["rtl/mvm_partition.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in[64]", "scan_in[65]", "scan_in[66]", "scan_in[67]", "scan_in[68]", "scan_in[69]",
          "scan_out[64]", "scan_out[65]", "scan_out[66]", "scan_out[67]", "scan_out[68]", "scan_out[69]"]
stage  = "layout"
reason = "the top's own chains (scan_in[69:64] to scan_out[69:64], which the RTL ties low) are stitched by location after placement (top_scan_stitch.tcl), and their flops' SI and SE pins are wired then"

# ---------------------------------------------------------------- unread inputs
[[allow]]
what   = "unread_input"
names  = ["ins_data[5]", "ins_data[6]", "ins_data[7]"]
reason = "ins_data[7:5] carry the insert header's reserved bits [7:5], which are ignored on input (interface sections 1 and 3.4)"

# ---------------------------------------------------------------- crossings
# rst_core_n and rst_fab_n are asynchronous resets. Each reaches only the
# clear pins of its own synchronizer (mvm_reset_sync, three stages on its
# clock), whose release is resampled there. The functional SDC times
# recovery and removal at those pins, the shift SDC bounds the clear by one
# period.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage"]
reason = "asynchronous reset of clk_core, into its three-stage reset synchronizer only"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_fab_reset_sync.stage"]
reason = "asynchronous reset of clk_fab, into its three-stage reset synchronizer only"
