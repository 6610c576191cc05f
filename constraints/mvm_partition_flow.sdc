# ==========================================================================
# mvm_partition_flow.sdc  Partition constraints for placement and repair
# ==========================================================================
# scan_en and test_mode stay free here, so that the flow also times and
# repairs the shift paths at the functional period. The sign-off modes
# hold them by case analysis.

set clock_period 1111
set test_value   ""
set port_driver  BUFx2_ASAP7_75t_L

source [file join $::env(PROJECT_ROOT) constraints mvm_partition_common.sdc]
