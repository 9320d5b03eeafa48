# ============================================================================
# pads.tcl
# Pad ring, corners, fillers and bond pads
# ============================================================================

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------

# Sixteen positions a side, west and east from south to north, north and
# south from west to east. Core supply pairs sit beside the clock pins and,
# on the long north and south edges, over each bank column. An io position
# takes the side's next I/O supply pad, IOVDD and IOVSS in turn.
set pad_plan {
    west  {io pkt_data[0] pkt_data[1] pkt_data[2] pkt_data[3] vdd pkt_data[4] pkt_clk
           pkt_island vss pkt_data[5] pkt_data[6] pkt_data[7] pkt_data[8] io io}
    east  {io io tdm_sd[0] io tdm_sd[1] vdd aud_clk tdm_bclk
           tdm_fs vss tdm_sd[2] io tdm_sd[3] io io io}
    north {io spi_sck spi_cs_n vdd spi_mosi spi_miso vss io
           io vdd sts_irq sts_lock vss sts_bist_done sts_bist_fail io}
    south {io io mbist_en vdd vss io test_mode clk_core
           rst_n scan_en io vdd vss io io io}
}
set supply_master {
    vdd   sg13g2_IOPadVdd
    vss   sg13g2_IOPadVss
    iovdd sg13g2_IOPadIOVdd
    iovss sg13g2_IOPadIOVss
}
set row_of_side {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH}

# ----------------------------------------------------------------------------
# Pad lookup
# ----------------------------------------------------------------------------

# A signal pad is the pad cell on the port's net. A supply pad is found by its
# master, and its side by the side letter in its instance name.
proc signal_pad {port} {
    set net [[ord::get_db_block] findNet $port]
    if {$net eq "NULL"} { error "pads: no net for port $port" }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
    }
    error "pads: port $port has no pad cell"
}

proc supply_pads {kind side} {
    global supply_master
    set letter [string index $side 0]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne [dict get $supply_master $kind]} continue
        if {[regexp "_${letter}(\\d+)\$" [$inst getName] -> index]} { lappend found [list $index $inst] }
    }
    lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

# ----------------------------------------------------------------------------
# Ring
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set pad_width  80.0
set side_start [expr {$io_offset + $pad_depth}]

dict for {side entries} $pad_plan {
    set side_length [expr {$side in {north south} ? $die_width : $die_height}]
    set pad_pitch [expr {($side_length - 2 * $side_start) / 16.0}]
    set left {}
    foreach kind {vdd vss iovdd iovss} { dict set left $kind [supply_pads $kind $side] }
    set last_io iovss
    set slot 0
    foreach entry $entries {
        if {$entry eq "io"} {
            set more_vdd [llength [dict get $left iovdd]]
            set more_vss [llength [dict get $left iovss]]
            set entry [expr {$more_vdd > $more_vss || ($more_vdd == $more_vss && $last_io eq "iovss") ? "iovdd" : "iovss"}]
            set last_io $entry
        }
        if {[dict exists $supply_master $entry]} {
            set pad [lindex [dict get $left $entry] 0]
            if {$pad eq ""} { error "pads: too few $entry pads on the $side side" }
            dict set left $entry [lrange [dict get $left $entry] 1 end]
        } else {
            set pad [signal_pad $entry]
        }
        set location [expr {$side_start + ($slot + 0.5) * $pad_pitch - $pad_width / 2}]
        place_pad -row [dict get $row_of_side $side] -location [expr {round($location)}] [$pad getName]
        incr slot
    }
}

# Every pad must have found a place.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isPad] && [$inst getPlacementStatus] eq "NONE"} {
        error "pads: [$inst getName] is not in the pad plan"
    }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads sit outside each pad, between it and the seal ring room.
set pad_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_cells [$inst getName] }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_cells
remove_io_rows
global_connect
