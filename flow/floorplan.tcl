# ============================================================================
# floorplan.tcl
# Outline, pad ring, banks, strips and power grid
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl

read_verilog $build/synth/crowley.v
link_design crowley
read_sdc constraints/crowley_func.sdc

scan_swap

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set utilization   0.53
set bank_width    784.48
set bank_height   191.34
set halo          10.0
set channel       120.0
set band_minimum  40.0
set pad_depth     180.0
set io_offset     140.0
set ring_space    45.0

# Hold repair puts about two delay cells on each bank input pin, 250 a bank,
# and they land in the strip beside the bank pins.
set hold_cells_per_bank 250

proc cell_area {{pattern ""}} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        if {![regexp $pattern [$inst getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
    }
    return $area
}

set dbu           [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_master   [[ord::get_db] findMaster $hold_cell]
set hold_area     [expr {$hold_cells_per_bank * [$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]

# Each driven bank input but the clocks gets an antenna diode in the first
# row of the strip beside the bank's pins (place_bank_diodes in
# flow/place.tcl). The diodes are strip content: without this area the lane
# strips held 70.7 to 71.0% once placed, over the floorplan check's 70%.
proc bank_diode_area {} {
    global bank_cell dbu
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set pins 0
    set banks 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $bank_cell} continue
        incr banks
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} continue
            incr pins
        }
    }
    if {!$banks} { error "floorplan: no banks in the netlist" }
    expr {double($pins) / $banks * [$diode getWidth] * [$diode getHeight] / double($dbu * $dbu)}
}
set diode_area    [bank_diode_area]
set total_area    [cell_area]

# Scan muxes, buffer trees and repair add about 11% to the synthesized cell
# area by the end of placement (1,098,412 to 1,220,307 um2 with the
# estimates of flow/setup.tcl), and the target holds for the placed design.
set placement_growth 1.11

# Lane strip: the lane and the pin registers of its two history banks.
set lane_area 0.0
for {set lane 0} {$lane < 4} {incr lane} {
    set area [expr {[cell_area [unit_regexp lane $lane]] \
                    + [cell_area [unit_regexp history $lane]] \
                    + [cell_area [unit_regexp history [expr {$lane + 4}]]] + 2 * $hold_area}]
    set lane_area [expr {max($lane_area, $area)}]
}

# Flat synthesis names only the registers, so the figure above leaves out
# the multipliers and adders of the lane. The strip is sized from the lane's
# content estimate instead: the lane, 408 pin registers and their hold cells,
# with 7,000 um2 for the lane's control registers and the BIST compares of
# its two banks (the named registers of a strip grew by 5,390 um2 with them),
# and 3,000 um2 for the bank input logic and repair cells that the strip
# keeps at its bank pins (flow/pin_fields.tcl), which placed the lane strips
# at up to 70.1% without it.
set lane_content 85000.0
set lane_area [expr {max($lane_area, $lane_content) + 2 * $diode_area}]

# Coefficient strip: generator and the coefficient bank registers, shared by
# the strips of both columns. The rate estimator stays out of it, because its
# buses run to the depacketizer and scheduler in the west band, and through
# the strip's ends they overflowed the global route.
set coef_area [expr {([cell_area [unit_regexp generator]] \
                      + [cell_area [unit_regexp coefficient]] + 4 * $hold_area + 4 * $diode_area) / 2.0}]

proc rows_for {area} {
    global utilization bank_width row_height
    expr {max(4, int(ceil($area / $utilization / $bank_width / $row_height))) * $row_height}
}
set lane_strip [rows_for $lane_area]

# Two bank pin rows face the coefficient strip as they face a lane strip, so
# it is never lower than a lane strip.
set coef_strip [expr {max([rows_for $coef_area], $lane_strip)}]

# Column from south to north: bank, lane strip, bank, bank, coefficient strip,
# bank, bank, lane strip, bank, with a halo on each side of every bank. Banks
# and halos are rounded up to whole rows.
proc snap {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }
set bank_step     [expr {[snap $halo $row_height] + [snap [expr {$bank_height + $halo}] $row_height]}]
set column_height [expr {6 * $bank_step + 2 * $lane_strip + $coef_strip}]
set column_width  [expr {$bank_width + 2 * $halo}]
# The target counts the banks with their halos, without the rounding to rows.
set halo_area     [expr {12 * $column_width * ($bank_height + 2 * $halo)}]

# The bands around the columns (packet path west, frame buffer east, SPI
# north, BIST and clocks south) share one depth, chosen so that the core left
# by banks and halos is filled to the target.
proc core_size {band} {
    global column_width channel column_height
    list [expr {2 * $band + 2 * $column_width + $channel}] [expr {2 * $band + $column_height}]
}
set low $band_minimum
set high 1000.0
for {set step 0} {$step < 60} {incr step} {
    set band [expr {($low + $high) / 2}]
    lassign [core_size $band] width height
    if {($width * $height - $halo_area) * $utilization > $total_area * $placement_growth} { set high $band } else { set low $band }
}
# The band is rounded to the nearest row, not up, which keeps the die within
# the outline goal.
set band [expr {max($band_minimum, round($high / $row_height) * $row_height)}]
lassign [core_size $band] core_width core_height

set core_width  [snap $core_width $site_width]
set core_height [snap $core_height $row_height]

# Sixteen pads and two corners on each side set the smallest die side.
set margin      [expr {$io_offset + $pad_depth + $ring_space}]
set pad_minimum [expr {2 * ($io_offset + $pad_depth) + 16 * 80.0}]
set die_width   [snap [expr {max($core_width + 2 * $margin, $pad_minimum)}] 10.0]
set die_height  [snap [expr {max($core_height + 2 * $margin, $pad_minimum)}] 10.0]
set core_x      [snap [expr {($die_width - $core_width) / 2}] $site_width]
set core_y      [snap [expr {($die_height - $core_height) / 2}] $row_height]

utl::report [format "floorplan: bank input diodes %.0f um2 a bank" $diode_area]
utl::report [format "floorplan: cells %.0f um2, lane strip %.2f um, coefficient strip %.2f um, band %.1f um" \
    $total_area $lane_strip $coef_strip $band]
utl::report [format "floorplan: core %.2f x %.2f um, die %.0f x %.0f um, target utilization %.0f%%" \
    $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The platform's tracks miss the cell pin grid, so Metal1 to Metal5 take
# 0.48 um across the rows and 0.42 um along them.
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Pads, banks and power
# ----------------------------------------------------------------------------

source flow/pads.tcl
source flow/macros.tcl
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set out $build/floorplan
file mkdir $out
write_db  $out/crowley.odb
write_def $out/crowley.def
write_verilog $out/crowley.v
