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
# Router violations and antennas
# ----------------------------------------------------------------------------

# The route stage ended with 100 violations, most of them on TopMetal1 over a
# coefficient bank, and with antenna faults on 1,018 nets whose detailed
# wires differ from the global routes that the diodes were placed for. The
# antennas are repaired on the detailed routes, and the router goes on from
# its wires.
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -ratio_margin 20
detailed_route -output_drc $out/drc_route.rpt -droute_end_iter 64 -verbose 1 \
    -droute_time_limit 2400
check_antennas -report_file $out/antenna_route.rpt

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

# The repairs reroute nets, which can break antenna rules again
repair_antennas $antenna_diode -ratio_margin 20
detailed_route -output_drc $out/drc_final.rpt -droute_end_iter 64 -verbose 1 \
    -droute_time_limit 2400
check_antennas -report_file $out/antenna.rpt
detailed_route -check_only -output_drc $out/drc.rpt

write_db  $out/crowley.odb
write_def $out/crowley.def
