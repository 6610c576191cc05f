# ==========================================================================
# mvm_partition_func.sdc  Partition constraints, functional mode
# ==========================================================================

set clock_period 1111
set test_value   0
set port_driver  BUFx2_ASAP7_75t_L

source [file join [file dirname [info script]] mvm_partition_common.sdc]
