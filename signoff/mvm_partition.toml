# ============================================================================
# mvm_partition.toml  Sign-off configuration of the partition
# ============================================================================

include = "signoff/mvm_partition.limits.toml"
name    = "mvm_partition-$outline"
design  = "designs/mvm_partition.json"

[vars]
outline = "base"

# ---------------------------------------------------------------- results
[files]
synth = "build/flow/results/asap7/mvm_partition/$outline/1_2_yosys.v"
odb   = "build/flow/results/asap7/mvm_partition/$outline/6_final.odb"
gds   = "build/flow/results/asap7/mvm_partition/$outline/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/mvm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mvm_partition_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The top takes 60% of the 1.111 ns period for its side of every crossing,
# and every partition port is registered next to its pin.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement, from scan_in to scan_out, which the RTL ties low"
