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

# ---------------------------------------------------------------- unread inputs
[[allow]]
what   = "unread_input"
names  = ["ins_data[23]", "ins_data[24]", "ins_data[25]", "ins_data[138]", "ins_data[139]", "ins_data[140]", "ins_data[141]", "ins_data[142]", "ins_data[143]", "ins_data[144]", "ins_data[145]", "ins_data[146]", "ins_data[147]", "ins_data[148]", "ins_data[149]", "ins_data[150]", "ins_data[151]", "ins_data[152]", "ins_data[153]", "test_mode"]
reason = "ins_data[25:23] and ins_data[153:138] carry insert beat bits [31:29] and [159:144], which no insert kind uses (interface section 3.4); test_mode stays on the partition's pins as in interface section 11, and nothing inside reads it because the partition's reset arrives synchronized from the top"
