# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source flow/setup.tcl
source flow/modes.tcl
source flow/clocks.tcl

read_db $build/route/crowley.odb
read_modes
load_parasitics
set_dont_use $dont_use_cells

set out $build/eco
file mkdir $out
set report $out/eco.rpt
file delete -force $report

# ----------------------------------------------------------------------------
# Clock domain of the bank registers
# ----------------------------------------------------------------------------

check_packet_leaves

# ----------------------------------------------------------------------------
# Clock edges
# ----------------------------------------------------------------------------

# Sign-off allows 150 ps at the register clock pins at the typical corner.
# The repair times the slow corner, whose edges are about a quarter slower,
# and aims at 0.17 ns there.
set_extraction_rules_file $platform/rcx_patterns.rules
repair_clock_tree -max_slew 0.17 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit 900]

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# Slew repair is left out: inside this repair it stopped the router with an
# internal error on this database, and the routed slews are judged apart.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes $out/before.rpt

repair_routed_timing -rounds 3 -skip_design -hold_margin 0.05 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit 1800]

report_scenes $report
check_antennas -report_file $out/antenna.rpt
detailed_route -check_only -output_drc $out/drc.rpt

write_db  $out/crowley.odb
write_def $out/crowley.def
