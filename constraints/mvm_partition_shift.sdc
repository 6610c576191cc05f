# ==========================================================================
# mvm_partition_shift.sdc  Partition constraints, scan shift mode
# ==========================================================================

set clock_period 10000
set test_value   1

source [file join [file dirname [info script]] mvm_partition_common.sdc]
