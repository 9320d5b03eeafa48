# ============================================================================
# eco_lib.tcl
# Procedures of the repair on the routed design
# ============================================================================

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The kit asks 5 um between TopMetal2 lines where one is wider than 5 um
# and they run side by side for more than 50 um (TM2.bR). The router knows
# only the plain spacing, and route3 had 354 such faults, most of them
# signal wires beside the 6 um straps. Each wide strap gets a routing
# obstruction 3.5 um wider on both long sides, so that signal wires keep
# their plain spacing to it and thereby 5 um to the strap; the detailed
# router then moves the wires that come too near. Set before global
# routing, the obstructions left 49 gcell edges short and the detailed
# route 2,464 violations short of closing on one placement.
proc keep_clear_of_wide_straps {layer_name min_width margin} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu [$block getDbUnitsPerMicron]
    set min_width [expr {round($min_width * $dbu)}]
    set margin [expr {round($margin * $dbu)}]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
                if {min($x2 - $x1, $y2 - $y1) <= $min_width} continue
                if {$x2 - $x1 > $y2 - $y1} {
                    odb::dbObstruction_create $block $layer $x1 [expr {$y1 - $margin}] $x2 [expr {$y2 + $margin}]
                } else {
                    odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] $y1 [expr {$x2 + $margin}] $y2
                }
                incr count
            }
        }
    }
    utl::report "eco: $count wide $layer_name straps kept clear by [expr {double($margin) / $dbu}] um"
}

# ----------------------------------------------------------------------------
# Input ports
# ----------------------------------------------------------------------------

# The layout tool's extraction gives each net from an input port to its pad
# the bond pad's metal, 1.62 pF, where sign-off's extraction has only the
# pad pin's 0.23 pF. On route5's final database that made the pkt_island
# path 1.4 ns worse than sign-off (port and pad 3.1 ns slower, pkt_clk
# latency 1.7 ns later); with no wire load on these nets the same path read
# within 20 ps of sign-off (runs/route5-trials.rst, section 3). Set in every
# mode after extraction, so that the stage's repairs see the input paths as
# sign-off does.
proc time_input_ports_as_signoff {} {
    set nets 0
    foreach mode {func mbist shift} {
        set_mode $mode
        foreach port [all_inputs] {
            set net [get_nets -quiet -of_objects $port]
            if {[llength $net]} { set_load 0.0 $net; incr nets }
        }
    }
    set_mode func
    utl::report "eco: input port nets without wire load in [llength {func mbist shift}] modes ($nets settings)"
}

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------

# Signal nets named in a router violation report.
proc violation_nets {file} {
    set block [ord::get_db_block]
    set handle [open $file r]
    set names {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $line] { dict set names $name 1 }
        }
    }
    close $handle
    set nets {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Antenna faults
# ----------------------------------------------------------------------------

# Signal nets named in a report of check_antennas, which lists only the nets
# that break a rule.
proc antenna_nets {file} {
    set block [ord::get_db_block]
    set handle [open $file r]
    set nets {}
    while {[gets $handle line] >= 0} {
        if {![regexp {^Net: (\S+)} $line -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: antenna report names $name, which is not in the design" }
        if {[$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    close $handle
    return $nets
}

# The nets of an antenna report lose their wires and are routed again on
# the given layers, then diodes are added where a fault is left. Most of
# route5's faults were wires on TopMetal1, whose thick metal gathers charge
# over its sides: at one gate, a 0.2 um2 bank input or a size-1 register,
# a few hundred microns of it break the ratio of 200.
proc reroute_antenna_nets {report layers out tag time_limit} {
    set nets [antenna_nets $report]
    utl::report "eco: [llength $nets] nets in $report routed again on $layers"
    if {![llength $nets]} { return 0 }
    foreach net $nets {
        unset_dont_touch [get_nets [$net getName]]
        if {[$net getSigType] ne "CLOCK"} {
            set_net_routing -layers $layers [get_nets [$net getName]]
        }
    }
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $out/drc_$tag.rpt -droute_end_iter 64 -verbose 1 \
        -droute_time_limit $time_limit
    return [llength $nets]
}
