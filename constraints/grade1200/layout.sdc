# ============================================================================
# layout.sdc
# Layout constraints of the 1.2 GHz grade, test controls free
# ============================================================================

source constraints/grade1200/func.sdc

# ---------------------------------------------------------------- test controls
# The functional mode holds scan_en and test_mode at 0, which hides the
# test-enable nets from slew repair and the shift paths from hold repair.
# Both are freed for the layout stages, and sign-off holds them again in
# each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
