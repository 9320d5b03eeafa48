# ============================================================================
# bank_input_trace.tcl
# Drivers of the pins over a slew or capacitance limit
# ============================================================================

# Run by the layout tool from the project root, with TRACE_DB, TRACE_SPEF,
# TRACE_SIGNOFF (a sign-off run folder), TRACE_CORNER (slow or fast) and
# TRACE_OUT in the environment. TRACE_PINS may name a file of pins to trace
# in place of those over a limit, such as an earlier run's, one a line.
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(TRACE_CORNER)
set bank_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $views $corner] cells pads banks signoff_corner

read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$banks.lib
read_db $::env(TRACE_DB)
set ::clock_tree_built 1
read_sdc constraints/crowley_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TRACE_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pins over a limit
# ----------------------------------------------------------------------------

# Pad pins face the board and are left out, as sign-off leaves them.
proc violations {file} {
    set found {}
    set handle [open $file r]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+\S+\s+\(VIOLATED\)} $line -> pin limit value]} continue
        if {[string match u_pad_* $pin]} continue
        dict set found $pin [list $limit $value]
    }
    close $handle
    return $found
}

set report_folder $::env(TRACE_SIGNOFF)/timing/func/$signoff_corner
set checks [list slew [violations $report_folder/max_slew.rpt]]
if {$corner eq "slow"} { lappend checks capacitance [violations $report_folder/max_capacitance.rpt] }

# Listed pins keep the limit and sign-off figure of their report line, if it
# has one, and pins no longer in the design are left out.
if {[info exists ::env(TRACE_PINS)]} {
    set listed {}
    set handle [open $::env(TRACE_PINS) r]
    while {[gets $handle line] >= 0} {
        set name [lindex [split [string trim $line]] 0]
        if {$name eq "" || ![llength [get_pins -quiet $name]]} continue
        set check [expr {[get_property [get_pins $name] direction] eq "output" ? "capacitance" : "slew"}]
        set figures {0 0}
        if {[dict exists $checks $check $name]} { set figures [dict get $checks $check $name] }
        dict set listed $check $name $figures
    }
    close $handle
    set checks $listed
}

# ----------------------------------------------------------------------------
# Net figures
# ----------------------------------------------------------------------------

proc db_iterm {pin} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    $inst findITerm [get_property $pin lib_pin_name]
}

proc location {pin} {
    lassign [[db_iterm $pin] getAvgXY] ok x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_load {net} {
    sta::with_output_to_variable text [list report_net -digits 4 $net]
    regexp {Pin capacitance: ([\d.]+)} $text -> pin_cap
    regexp {Wire capacitance: ([\d.]+)} $text -> wire_cap
    list [expr {$pin_cap * 1000}] [expr {$wire_cap * 1000}]
}

proc driver_of {net} {
    get_pins -of_objects $net -filter "direction==output"
}

proc input_of {cell} {
    get_pins -of_objects $cell -filter "direction==input"
}

proc master {cell} { get_property $cell ref_name }

proc is_delay {cell} { string match sg13g2_dlygate* [master $cell] }

# Cells between the driver and the register or gate that feeds it, through
# buffers and delay cells, nearest first.
proc upstream {driver_cell} {
    set chain {}
    set cell $driver_cell
    while {1} {
        set inputs [input_of $cell]
        if {[llength $inputs] != 1} break
        set from [driver_of [get_nets -of_objects $inputs]]
        if {[llength $from] != 1} break
        set cell [get_cells -of_objects $from]
        lappend chain $cell
        if {![regexp {^sg13g2_(buf|dlygate)} [master $cell]]} break
    }
    return $chain
}

proc diodes {net} {
    set count 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        if {[master [get_cells -of_objects $pin]] eq "sg13g2_antennanp"} { incr count }
    }
    return $count
}

# The strip group of a bank is that of its input diodes.
proc bank_group {bank} {
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {[string match bank_diode_* [[$other getInst] getName]] && $group ne "NULL"} { return $group }
        }
    }
    return NULL
}

proc in_group {inst group} {
    if {$group eq "NULL"} { return - }
    set in_region 0
    lassign [$inst getLocation] x y
    foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set in_region 1 }
    }
    set member [expr {[$inst getGroup] eq $group ? "member" : "no"}]
    return "$member/[expr {$in_region ? "inside" : "outside"}]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set handle [open $::env(TRACE_OUT) w]
puts $handle [format "%-50s %-5s %-11s %6s %6s %6s %-20s %-24s %7s %6s %6s %6s %6s %5s %-14s %s" \
    pin check corner limit signoff tool driver master distance pincap wirecap in_slew source diode group chain]
dict for {check pins} $checks {
    dict for {name figures} $pins {
        lassign $figures limit value
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
            set tool [expr {[lindex [net_load $net] 0] + [lindex [net_load $net] 1]}]
            set far 0
            foreach load [get_pins -of_objects $net -filter "direction==input"] {
                set far [expr {max($far, [distance [location $pin] [location $load]])}]
            }
            set reach $far
        } else {
            set driver [driver_of $net]
            set tool [expr {[get_property $pin slew_max]}]
            set reach [distance [location $driver] [location $pin]]
        }
        set cell [get_cells -of_objects $driver]
        lassign [net_load $net] pin_cap wire_cap
        set inputs [input_of $cell]
        set in_slew [expr {[llength $inputs] ? [tcl::mathfunc::max {*}[lmap input $inputs { get_property $input slew_max }]] : 0}]

        set chain [upstream $cell]
        set words [list [master $cell]]
        foreach link $chain { lappend words [master $link] }
        set start [lindex $chain end]
        set source_distance -
        if {$start ne ""} {
            set source_distance [format %.0f [distance [location [lindex [get_pins -of_objects $start -filter "direction==output"] 0]] [location $pin]]]
        }

        set delays [expr {[is_delay $cell] ? "on net" : ""}]
        foreach link $chain { if {[is_delay $link]} { set delays upstream } }

        set inst [$block findInst [get_full_name $cell]]
        set owner [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$owner getMaster] getName] eq $::bank_cell} {
            set group [bank_group $owner]
        } else {
            set group [$owner getGroup]
        }
        set where [in_group $inst $group]

        puts $handle [format "%-50s %-5s %-11s %6.3f %6.3f %6.3f %-20s %-24s %7.0f %6.1f %6.1f %6.3f %6s %5d %-14s %s%s" \
            $name $check $corner $limit $value $tool [get_full_name $cell] [master $cell] $reach \
            $pin_cap $wire_cap $in_slew $source_distance [diodes $net] $where [join $words <] \
            [expr {$delays ne "" ? " (delay $delays)" : ""}]]
    }
}
close $handle
