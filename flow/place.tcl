# ============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl

read_db $build/floorplan/crowley.odb
read_sdc constraints/crowley_func.sdc
load_parasitics
set_dont_use $dont_use_cells

set out $build/place
file mkdir $out

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# The placer's own repair chains buffers on nets of thousands of loads, the
# reset and scan_en among them, so it leaves the netlist alone here and
# repair_design builds those trees after stitching.
set density 0.60
global_placement -timing_driven -density $density -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains follow the first placement, so each shifts through one area of the
# die. scan_en then drives every flop and gets its tree from repair_design.
set chain_lengths [scan_stitch]
set report [open $out/scan_chains.txt w]
puts $report [format "%-6s %-12s %-10s %6s" chain input output flops]
set index 0
foreach length $chain_lengths {
    puts $report [format "%-6d %-12s %-10s %6d" $index [lindex $scan_inputs $index] [lindex $scan_outputs $index] $length]
    incr index
}
close $report

# The output muxes that stitching adds take their supplies from the rules.
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $density -keep_resize_below_overflow 0
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $out/timing.rpt
report_checks -path_delay max -digits 3 >> $out/timing.rpt
report_design_area >> $out/timing.rpt

write_db  $out/crowley.odb
write_def $out/crowley.def
write_verilog $out/crowley.v
