# ==========================================================================
# connect_supplies.tcl  Join new cells to the supply nets
# ==========================================================================
# Buffers that placement and repair add have floating supply pins until
# the rules that the power grid stored in the database are applied again.

global_connect
