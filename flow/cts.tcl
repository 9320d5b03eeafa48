# ============================================================================
# cts.tcl
# Clock trees, setup and hold repair at two corners
# ============================================================================

set corners {slow fast}
source flow/setup.tcl

read_db $build/place/crowley.odb
read_sdc constraints/crowley_func.sdc
load_parasitics
set_dont_use $dont_use_cells

set out $build/cts
file mkdir $out

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The fanout limit of 8 binds the leaves. The skew bound keeps the tree
# builder from spending the 0.6 ns skew target on data paths, with some
# left for routing. A set buffer distance made the tree 33 levels deep.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.45
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired with 0.1 ns in hand, which the kit's banks need to pass
# hold once the layout is extracted.
set hold_margin 0.1
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $out/timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
foreach corner $corners {
    set handle [open $report a]
    puts $handle "\n$corner corner"
    close $handle
    report_clock_skew -corner $corner -digits 3 >> $report
    report_clock_latency -corner $corner -digits 3 >> $report
}
report_checks -path_delay max -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report
report_design_area >> $report

write_db  $out/crowley.odb
write_def $out/crowley.def
write_verilog $out/crowley.v
