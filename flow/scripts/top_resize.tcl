# ==========================================================================
# top_resize.tcl  Test controls free for placement repair
# ==========================================================================
# The functional SDC holds scan_en and test_mode at 0, and repair leaves a
# constant net alone, so the enable's 11,000 loads would keep a single
# driver. Freed in this session only, repair builds its fanout tree.

unset_case_analysis [get_ports {scan_en test_mode}]
