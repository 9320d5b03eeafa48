# ============================================================================
# cts.tcl
# Clock trees, bank leaves, setup and hold in every mode
# ============================================================================

source flow/setup.tcl
source flow/modes.tcl
source flow/clocks.tcl
source flow/pin_fields.tcl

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
# Each reset synchronizer then moves beside the root of its tree with a
# request gate of its own, each input pin's synchronizer beside its pad, and
# each bank's read-data registers onto their pins.
set block [ord::get_db_block]
place_read_registers
set held [build_fanout_tree [[$block findInst u_pad_scan_en] findITerm p2c] scan_enable_tree]
strip_reset_pin_buffers
split_request_gates
move_reset_pin_inverters
foreach domain {core rx pkt aud} {
    set bypass [$block findInst u_core.u_clock_reset.u_${domain}_reset_sync.u_test_bypass]
    lappend held {*}[build_fanout_tree [$bypass findITerm X] reset_${domain}_tree]
    move_reset_sync $domain reset_${domain}_tree
}
move_pin_synchronizers
global_connect
join_strip_groups
detailed_placement
hold_tree $held

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The clk_core tree is built by the flow's own procedures (flow/clocks.tcl),
# with a repeater every 450 um of trunk. The tree builder's own tree had 17
# to 21 levels, zigzagged between the bank columns and reached gates up to
# 1.3 ns before their registers (release 1.2: 3.17 to 4.11 ns at the slow
# corner after this stage).
build_core_clock 450
global_connect
join_strip_groups
detailed_placement

# The audio clock's test mux drives a tree of its own, built like the fanout
# trees, with the serializers' gates on leaves of their own. The tree
# builder's tree there had edges of 1.3 ns at its registers.
set audio_net [[[$block findInst u_core.u_clock_reset.u_aud_clock_mux.u_cell] findITerm X] getNet]
set audio_gates [lmap iterm [leaf_loads $audio_net] {
    expr {[string match *lgcp* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
}]
foreach item [hang_gated_leaves $audio_gates] {
    if {[[lindex $item 0] getNet] eq "NULL"} { [lindex $item 0] connect $audio_net }
}
grow_tree $audio_net clkbuf_aud
build_packet_tree u_core.u_clock_reset.u_pkt_clock_mux.u_cell/X

# Port delays that follow the tree are read here, in every mode.
read_modes
source scripts/clock_tree.tcl
set clock_tree_scene func_slow
estimate_parasitics -placement
write_clock_tree $out/clock_tree_built.txt
join_bank_leaves func_slow
global_connect
join_strip_groups
detailed_placement
estimate_parasitics -placement
write_clock_arrivals $out/clock_arrivals_built.txt {func_slow func_fast}

# Clock pins whose edges at the slow corner are slower than 140 ps get a
# stronger driver. The test clock muxes then move up the tree, and early
# branches get delay cells at their roots.
sharpen_clock_edges 0.14
join_strip_groups
detailed_placement
estimate_parasitics -placement
write_clock_tree $out/clock_tree_sharpened.txt
foreach mux {u_pkt_clock_mux u_aud_clock_mux} {
    feed_test_clock_mux u_core.u_clock_reset.$mux.u_cell shift_slow
}
balance_core_clock func_slow 0.12 4
estimate_parasitics -placement
write_clock_tree $out/clock_tree_balanced.txt

# test_mode is a constant in every mode, so repair never sees the slew of its
# net. Left to placement repair it reached the clock gates' SCE pins through
# 6 mm nets on single buffers (6.9 ns at the slow corner, against 2.5 ns), so
# it gets a tree held as built, once the clock gates have been cloned.
hold_tree [build_fanout_tree [[$block findInst u_pad_test_mode] findITerm p2c] test_mode_tree]
global_connect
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
return_pin_drivers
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
write_clock_tree $out/clock_tree.txt
report_design_area >> $report

write_db  $out/crowley.odb
write_def $out/crowley.def
write_verilog $out/crowley.v
