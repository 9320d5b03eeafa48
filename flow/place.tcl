# ============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl
source flow/pin_fields.tcl

read_db $build/floorplan/crowley.odb
read_sdc constraints/crowley_func.sdc
load_parasitics
set_dont_use $dont_use_cells

set out $build/place
file mkdir $out

# ----------------------------------------------------------------------------
# Bank input diodes
# ----------------------------------------------------------------------------

# A bank input has 0.2 um2 of gate, and long wires to it break the antenna
# rule where the halo keeps repair diodes away from the pins. Each driven
# bank input gets a diode in the first row beyond the halo on the bank's pin
# edge, fixed before the first placement. That row is kept for the diodes by
# a placement blockage over the bank's width, so that the placer leaves the
# pin field thin and no later legalization has to make room. (Set at the
# route stage instead, the diodes pushed up to 475 um of cells out of the
# strips, and kept in the strips beside the full rows they left the router
# 1,369 to 1,720 violations over the bank pins; runs/route5-trials.rst.)
proc place_bank_diodes {} {
    global bank_cell
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode_width [$master getWidth]
    set count 0
    set rows [$block getRows]
    foreach bank [$block getInsts] {
        if {[[$bank getMaster] getName] ne $bank_cell} continue
        set bank_box [$bank getBBox]
        set pins {}
        foreach iterm [$bank getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} continue
            lassign [$iterm getAvgXY] ok x y
            lappend pins [list $x $y $iterm]
        }
        if {![llength $pins]} continue
        set pins [lsort -integer -index 0 $pins]
        # The pins lie on one edge: the row nearest to them outside the bank
        # and its halo, over the bank's width.
        set pin_y [lindex $pins 0 1]
        set best ""
        set best_distance 0
        foreach row $rows {
            set box [$row getBBox]
            if {[$box xMax] <= [$bank_box xMin] || [$box xMin] >= [$bank_box xMax]} continue
            set distance [expr {min(abs([$box yMin] - $pin_y), abs([$box yMax] - $pin_y))}]
            if {$best eq "" || $distance < $best_distance} {
                set best $row
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "place: no row beside the pins of [$bank getName]" }
        set row_box [$best getBBox]
        set x_low  [expr {max([$row_box xMin], [$bank_box xMin])}]
        set x_high [expr {min([$row_box xMax], [$bank_box xMax])}]
        set y_low  [$row_box yMin]
        set origin [lindex [$best getOrigin] 0]
        set step   [$best getSpacing]
        set free   $x_low
        set gaps   {}
        foreach pin $pins {
            lassign $pin x y iterm
            # Nearest site to the pin, or the first free one to its right.
            set want [expr {$x - $diode_width / 2}]
            set want [expr {$origin + int(round(double($want - $origin) / $step)) * $step}]
            set site [expr {max($want, $free)}]
            if {$site + $diode_width > $x_high} {
                error "place: the diode row of [$bank getName] is full at [[$iterm getMTerm] getName]"
            }
            if {$site > $free} { lappend gaps [list $free $site] }
            set diode [odb::dbInst_create $block $master bank_diode_$count]
            [$diode findITerm A] connect [$iterm getNet]
            $diode setOrient [$best getOrient]
            $diode setLocation $site $y_low
            $diode setPlacementStatus FIRM
            set free [expr {$site + $diode_width}]
            incr count
        }
        # The strip's group takes the diodes, so that its fence holds them.
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {[$box xMin] <= $x_low && [$box xMax] >= $x_high &&
                    [$box yMin] <= $y_low && [$box yMax] > $y_low} {
                    set group [$block findGroup [$region getName]]
                    if {$group eq "NULL"} { error "place: region [$region getName] has no group" }
                    for {set index [expr {$count - [llength $pins]}]} {$index < $count} {incr index} {
                        $group addInst [$block findInst bank_diode_$index]
                    }
                }
            }
        }
        # The blockage covers the rest of the row, between the diodes.
        if {$free < $x_high} { lappend gaps [list $free $x_high] }
        foreach gap $gaps {
            lappend ::diode_row_blockages [odb::dbBlockage_create $block [lindex $gap 0] $y_low [lindex $gap 1] [$row_box yMax]]
        }
        utl::report [format "place: %d diodes for %s in the row at y = %.2f um" \
            [llength $pins] [$bank getName] [expr {double($y_low) / $dbu}]]
    }
    utl::report "place: $count diodes at bank inputs"
}

set diode_row_blockages {}
place_bank_diodes
global_connect

# ----------------------------------------------------------------------------
# Bank input logic
# ----------------------------------------------------------------------------

claim_bank_cones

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
return_pin_drivers
detailed_placement

estimate_parasitics -placement
repair_timing -setup
return_pin_drivers
detailed_placement
check_placement

# The diode rows are open again to the tree stage's read-data registers and
# hold buffers, which want the bank pins; kept closed, the tree stage's hold
# repair found the rows by the pins packed and stopped (4,784 ends, 387
# buffers).
foreach blockage $diode_row_blockages { odb::dbBlockage_destroy $blockage }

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
