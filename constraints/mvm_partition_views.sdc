# ==========================================================================
# mvm_partition_views.sdc  Partition constraints for the timing views
# ==========================================================================
# The views carry both modes, so scan_en and test_mode stay free. Inputs
# have no driving cell, because the timing model would count it into every
# arc and the top times its own drivers.

set clock_period 1111
set test_value   ""
set port_driver  ""

source [file join [file dirname [info script]] mvm_partition_common.sdc]
