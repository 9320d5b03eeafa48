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

foreach file {before.rpt limits_before.rpt limits_after.rpt} { file delete -force $out/$file }
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes $out/before.rpt
source scripts/clock_tree.tcl
set clock_tree_scene func_slow
write_clock_tree $out/clock_tree_routed.txt
report_check_types -max_slew -max_capacitance -violators > $out/limits_before.rpt

# The input ports are timed as sign-off times them (time_input_ports_as_signoff
# in flow/eco_lib.tcl). Up to release 1.0 this stage left setup from the
# inputs out of its timing, because the layout tool read those paths 1.4 to
# 2.8 ns late, and the shift-mode hold padding on four input paths went
# unweighed against setup: sign-off found them 0.016 to 0.407 ns short on
# route5 and release 1.0.
time_input_ports_as_signoff

# Up to three rounds of setup and hold repair, each routed and extracted
# again and taken back if it ends worse, with the router bounded. One round
# mended only hold on route5's database and left setup at -3.379 ns. Slew and capacitance are
# not repaired here: with them this repair stopped with an internal error
# of the layout tool on route5's database (tools/README.rst), and a repair of
# them in place, with every changed net routed again, left the router 2,354
# violations short. Hold keeps 0.05 ns in hand.
repair_routed_timing -rounds 3 -skip_design -hold_margin 0.05 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit 1500]

report_scenes $report
report_check_types -max_slew -max_capacitance -violators > $out/limits_after.rpt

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
keep_clear_of_wide_straps TopMetal2 5.0 3.5
detailed_route -output_drc $out/drc_antenna.rpt -droute_end_iter 64 -verbose 1 \
    -droute_time_limit 900
check_antennas -report_file $out/antenna.rpt
detailed_route -check_only -output_drc $out/drc.rpt

write_db  $out/crowley.odb
write_def $out/crowley.def
