# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source flow/setup.tcl
source flow/modes.tcl
source flow/clocks.tcl
source flow/eco_lib.tcl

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
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# Slew repair is left out: inside this repair it stopped the router with an
# internal error on an earlier database, and the routed slews are judged
# apart. The clock edges were sharpened at the tree stage; a routed clock
# repair is left out for time. One round of timing repair, with the router
# bounded to 10 minutes, since its calls on this database stalled at about
# ten violations for over 10 minutes.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes $out/before.rpt

repair_routed_timing -rounds 1 -skip_design -hold_margin 0.05 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit 600]

report_scenes $report

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The route stage ended with antenna faults on about 1,000 nets, whose
# detailed wires differ from the global routes that the diodes were placed
# for. They are repaired on the detailed routes with the 15% margin that
# the repair asks for on nets into the banks, and the router goes on from
# its wires.
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -ratio_margin 15

# Signal wires beside the wide TopMetal2 straps move away before the
# router's last call here (keep_clear_of_wide_straps in flow/eco_lib.tcl).
keep_clear_of_wide_straps TopMetal2 2.5 3.5
detailed_route -output_drc $out/drc_antenna.rpt -droute_end_iter 64 -verbose 1 \
    -droute_time_limit 900
check_antennas -report_file $out/antenna.rpt
detailed_route -check_only -output_drc $out/drc.rpt

write_db  $out/crowley.odb
write_def $out/crowley.def
