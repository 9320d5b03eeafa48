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

# Four bank registers reached a packet clock leaf when the banks were hung on
# their read-data leaves, which the crossing check found. They go back to
# the core clock, and their clock nets are routed again.
global_route -start_incremental
foreach net [return_strays] { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out/drc_strays.rpt -verbose 1

# ----------------------------------------------------------------------------
# Clock edges
# ----------------------------------------------------------------------------

# Routed leaves reached 398 ps at their registers at the typical corner,
# against 150 ps. The repair times the slow corner, whose edges are slower
# than the typical ones, and aims at 0.2 ns there.
set_extraction_rules_file $platform/rcx_patterns.rules
repair_clock_tree -max_slew 0.2 \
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
