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
# Each reset synchronizer then moves beside the root of its tree, and each
# bank's read-data registers onto their pins.
set block [ord::get_db_block]
place_read_registers
set held [build_fanout_tree [[$block findInst u_pad_scan_en] findITerm p2c] scan_enable_tree]
strip_reset_pin_buffers
foreach domain {core rx pkt aud} {
    set bypass [$block findInst u_core.u_clock_reset.u_${domain}_reset_sync.u_test_bypass]
    lappend held {*}[build_fanout_tree [$bypass findITerm X] reset_${domain}_tree]
    move_reset_sync $domain reset_${domain}_tree
}
global_connect
join_strip_groups
detailed_placement
hold_tree $held

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The fanout limit of 8 binds the leaves. The skew bound is the tree
# builder's limit on skew spent on purpose; at 0.05 ns it balances hardest
# (0.4 to 0.6 ns built, against 0.6 to 0.74 ns at 0.3). The sink slew bound
# keeps the register clock edges inside the 150 ps that sign-off allows at
# the typical corner: the tree is timed at the slow corner, whose edges are
# about a quarter slower. The banks stay in the tree builder's view, which
# gave 0.9 ns of skew at the slow corner where hanging them on chosen leaves
# afterwards gave 1.75 ns.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.05 -max_sink_slew 0.2
build_packet_tree u_core.u_clock_reset.u_pkt_clock_mux.u_cell/X

# Port delays that follow the tree are read here, in every mode.
read_modes
estimate_parasitics -placement
join_bank_leaves func_slow
global_connect
join_strip_groups
detailed_placement

# The tree is not evened out again after the trades: on one placement that
# repair made the whole tree 0.55 ns later for 0.03 ns less skew.
estimate_parasitics -placement
write_clock_arrivals $out/clock_arrivals_built.txt {func_slow func_fast}

# The tree left 1,180 clock pins over 150 ps at the slow corner, worst 373 ps
# behind leaf buffers of size 4, so the slow leaves get stronger drivers, and
# those whose far pins stay slow behind the strongest buffer are split.
sharpen_clock_edges 0.14
split_far_leaves 0.14
global_connect
join_strip_groups
detailed_placement
sharpen_clock_edges 0.14
join_strip_groups
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays that follow the tree were read again above, in every mode.
estimate_parasitics -placement
report_scenes $out/tree.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold keeps 0.1 ns in hand, which the bank inputs need once extracted.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1

# Setup is repaired once more after hold. Delay cells from the hold repair
# and resizing drive some bank pins with edges slower than the banks' 0.6 ns
# limit, so slew is repaired last.
repair_timing -setup
repair_design
join_strip_groups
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
write_clock_arrivals $out/clock_arrivals.txt {func_slow func_fast}
report_design_area >> $report

write_db  $out/crowley.odb
write_def $out/crowley.def
write_verilog $out/crowley.v
