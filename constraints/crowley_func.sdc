# ============================================================================
# crowley_func.sdc
# Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# Test mode is off, so every clock comes from its own pad
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift
set_case_analysis 0 [get_ports scan_en]
# The BIST controller is idle in functional mode
set_case_analysis 0 [get_ports mbist_en]

source constraints/crowley_at_speed.sdc
