# ============================================================================
# route.tcl
# Global route, repair, antennas and detailed route
# ============================================================================

source flow/setup.tcl
source flow/modes.tcl
source flow/clocks.tcl
source flow/pin_fields.tcl

read_db $build/cts/crowley.odb
read_modes
load_parasitics
set_dont_use $dont_use_cells

set out $build/route
file mkdir $out
set report $out/route.rpt
file delete -force $report

# The bank input diodes are placed with the first placement (flow/place.tcl).

# ----------------------------------------------------------------------------
# Bank input drivers
# ----------------------------------------------------------------------------

# The tree stage's repairs leave buffers and delay cells of the bank inputs
# beyond their banks (return_pin_drivers in flow/pin_fields.tcl).
return_pin_drivers
join_strip_groups
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# The trunk, H-tree, tap and cluster nets of clk_core run up to a millimetre
# and take twice the width and spacing, which halves their resistance and
# coupling. The detailed router takes every clock net ahead of the signal
# nets.
set block [ord::get_db_block]
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set clock_nets {}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [$net getName]
    if {[regexp {^clkbuf_core_(trunk|h\d|tap|c)_net_} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
utl::report "route: [llength $clock_nets] clock nets, $trunk_nets with the trunk rule"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 carries most pin access and Metal3 the short hops between rows, so
# both lose more capacity than the upper layers, which keeps the detailed
# router out of crowded Metal2.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15

# The vertical channels beside and between the bank columns stay short of
# tracks at these adjustments (about 2,200 gcell edges), which the detailed
# router is left to spread.
global_route -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide \
    -allow_congestion
estimate_parasitics -global_routing
report_scenes $out/global_route_before.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Only hold is repaired here, with 0.1 ns in hand for the banks' inputs. On
# global routes the crowded gcells give detours that the detailed router does
# not keep: a setup repair on them rerouted every net and ended worse than it
# began, and slew repair added 3,700 buffers and left 10,000 gcell edges short
# of tracks. Both are left to the repair on extracted parasitics.
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
return_pin_drivers
join_strip_groups
detailed_placement
check_placement

# The repair's buffers leave a few dozen gcell edges short of free tracks,
# which the detailed router can spread. A stop here would end the stage.
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes $out/global_route_after.rpt
report_check_types -max_slew -max_capacitance -violators > $out/limits_global.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_diode sg13g2_antennanp
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin 20
join_strip_groups
detailed_placement
check_placement
global_route -end_incremental -allow_congestion
check_antennas -report_file $out/antenna_global.rpt

write_db $out/global.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1 \
    -droute_time_limit 3600 -first_nets $clock_nets
check_antennas -report_file $out/antenna.rpt

write_db  $out/crowley.odb
write_def $out/crowley.def
