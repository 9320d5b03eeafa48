# ============================================================================
# crowley_mbist.sdc
# At-speed memory BIST mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# Test mode is off, so every clock comes from its own pad
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift
set_case_analysis 0 [get_ports scan_en]
# The banks take the BIST pins while the rest of the core keeps running
set_case_analysis 1 [get_ports mbist_en]

source constraints/crowley_at_speed.sdc
