# ============================================================================
# finish.tcl
# Fill, final checks, parasitics and final views
# ============================================================================

source flow/setup.tcl
source flow/modes.tcl
source flow/clocks.tcl
source flow/eco_lib.tcl
set_dont_use $dont_use_cells

read_db $build/eco/crowley.odb
read_modes
load_parasitics

set out $build/final
file mkdir $out
set report $out/final.rpt
file delete -force $report

# ----------------------------------------------------------------------------
# Last router violations
# ----------------------------------------------------------------------------

# The router's last calls stalled at a handful of violations, mostly
# TopMetal1 spacing and Metal5 shorts over the coefficient banks. The nets
# named in the ECO stage's report lose their wires and are routed again
# (violation_nets in flow/eco_lib.tcl), the signal nets below TopMetal1.
# Clock nets keep every layer: on route4's first finish, five clock nets
# held to Metal2-Metal5 left 115 clock pins over the 150 ps edge limit at
# the typical corner (52 on route3) and hold misses at the fast corner.
set nets [violation_nets $build/eco/drc.rpt]
utl::report "finish: [llength $nets] nets in the ECO stage's router violations"
if {[llength $nets]} {
    # The held reset and scan-enable trees are routed too, so their nets
    # are released first.
    foreach net $nets {
        unset_dont_touch [get_nets [$net getName]]
        if {[$net getSigType] ne "CLOCK"} {
            set_net_routing -layers Metal2-Metal5 [get_nets [$net getName]]
        }
    }
    global_route -start_incremental
    foreach net $nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $out/drc_reroute.rpt -droute_end_iter 64 -verbose 1 \
        -droute_time_limit 600
}

# Antenna faults left after the reroute (3 reset-tree nets on TopMetal1 on
# route4's first finish, ratios up to 208 against 200) get diodes, and the
# router joins them.
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -ratio_margin 15
detailed_route -output_drc $out/drc_antenna.rpt -droute_end_iter 64 -verbose 1 \
    -droute_time_limit 600

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only. The kit's decap cells break rule M1.b next to the rails.
# The wider fill cells carry Activ and GatPoly, which count toward the
# density rules.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Metal fill up to the kit's density rules, over the core
density_fill -rules $platform/fill.json

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $out/antenna.rpt
detailed_route -check_only -output_drc $out/drc.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $out/crowley.odb
write_def $out/crowley.def
write_verilog $out/crowley.v
write_verilog -include_pwr_gnd $out/crowley_pg.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/crowley.spef

report_scenes $report
foreach corner {slow fast} {
    set handle [open $report a]
    puts $handle "\n==== clocks func_$corner"
    close $handle
    report_clock_latency -scenes func_$corner -digits 3 >> $report
    report_clock_skew -scenes func_$corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_clock_arrivals $out/clock_arrivals.txt {func_slow func_fast}
report_design_area >> $report
