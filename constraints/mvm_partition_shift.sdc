# ==========================================================================
# mvm_partition_shift.sdc  Partition constraints, scan shift mode
# ==========================================================================
# The scan ports take the common port budgets at the shift period: scan_in
# reaches the first flop of its chain through one buffer, and scan_out is
# driven from the last flop through an inverter on odd chains and a buffer.

set clock_period 10000
set test_value   1
set port_driver  BUFx2_ASAP7_75t_L

source [file join [file dirname [info script]] mvm_partition_common.sdc]
