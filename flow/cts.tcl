# ============================================================================
# cts.tcl
# Clock trees, bank leaves, setup and hold in every mode
# ============================================================================

source flow/setup.tcl
source flow/modes.tcl
source flow/clocks.tcl

read_db $build/place/crowley.odb
read_sdc constraints/crowley_func.sdc
load_parasitics
set_dont_use $dont_use_cells

set out $build/cts
file mkdir $out
set report $out/timing.rpt
file delete -force $report

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------

# Scan enable and the resets reach every register, and repair builds them as
# chains of up to 40 buffers that set recovery slack. They get balanced
# buffer trees instead, held as built.
set block [ord::get_db_block]
set held [build_fanout_tree [[$block findInst u_pad_scan_en] findITerm p2c] scan_enable_tree]
foreach domain {core rx pkt aud} {
    set bypass [$block findInst u_core.u_clock_reset.u_${domain}_reset_sync.u_test_bypass]
    lappend held {*}[build_fanout_tree [$bypass findITerm X] reset_${domain}_tree]
}
global_connect
detailed_placement
hold_tree $held

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The fanout limit of 8 binds the leaves. The skew bound keeps the tree
# builder from spending the 0.6 ns skew target on data paths.
set detached [detach_bank_clocks]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.3
build_packet_tree u_core.u_clock_reset.u_pkt_clock_mux.u_cell/X
attach_bank_clocks $detached
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays that follow the tree are read again, now in every mode.
read_modes
estimate_parasitics -placement
report_scenes $out/tree.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold keeps 0.1 ns in hand, which the bank inputs need once extracted.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1

# Delay cells from the hold repair drive some bank pins with edges slower
# than the banks' 0.6 ns limit, so slew is repaired once more behind them.
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_scenes $report
foreach corner {slow fast} {
    set handle [open $report a]
    puts $handle "\n==== clocks func_$corner"
    close $handle
    report_clock_latency -scenes func_$corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db  $out/crowley.odb
write_def $out/crowley.def
write_verilog $out/crowley.v
