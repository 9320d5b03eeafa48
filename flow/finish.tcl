# ============================================================================
# finish.tcl
# Fill, final checks, parasitics and final views
# ============================================================================

source flow/setup.tcl
source flow/modes.tcl
source flow/clocks.tcl
source flow/eco_lib.tcl
source flow/pin_fields.tcl
set_dont_use $dont_use_cells

read_db $build/eco/crowley.odb
read_modes
load_parasitics

set out $build/final
file mkdir $out
set report $out/final.rpt
file delete -force $report

# ----------------------------------------------------------------------------
# Setup in place
# ----------------------------------------------------------------------------

# The ECO stage's routed repair mends hold but left setup untouched on
# route5. Setup is repaired here by resizing and buffering in place: cells
# that the repair adds or resizes are legalized among the others held fixed,
# and only the nets on changed cells lose their wires, so that the router
# reroutes those alone. If the router cannot close that to a few violations,
# the repair is taken back with its wiring. Slew and capacitance repair the
# same way changed 2,469 cells on 3,768 nets and left the router over 4,000
# violations, so it is not made.
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

proc place_changed_cells {snapshot} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} continue
        if {[lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    return_pin_drivers
    join_strip_groups
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

proc unroute_changed_nets {snapshot} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::report "finish: wires of [dict size $nets] nets on changed cells removed"
}

proc count_violations {file} {
    set handle [open $file r]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators > $out/limits_before.rpt

# As in the ECO stage, the input ports are timed as sign-off times them.
time_input_ports_as_signoff

begin_trial
set snapshot [cell_snapshot]
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_cell_moves
place_changed_cells $snapshot
unroute_changed_nets $snapshot
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out/drc_limits.rpt -droute_end_iter 64 -verbose 1 \
    -droute_time_limit 1200
set violations [count_violations $out/drc_limits.rpt]
if {$violations > 50} {
    detailed_route -output_drc $out/drc_limits.rpt -droute_end_iter 64 -verbose 1 \
        -droute_time_limit 900
    set violations [count_violations $out/drc_limits.rpt]
}
set violation_file $build/eco/drc.rpt
if {$violations > 50} {
    end_trial -undo
    utl::report "finish: setup repair taken back, router left $violations violations"
} else {
    end_trial -keep
    set violation_file $out/drc_limits.rpt
    utl::report "finish: setup repair kept, router left $violations violations"
}

# ----------------------------------------------------------------------------
# Slew and capacitance in place
# ----------------------------------------------------------------------------

# Signal nets with a pin over its slew or capacitance limit, read from a
# report of report_check_types. Pad nets face the board and clock nets keep
# their tree; both are left out.
proc limit_violator_nets {file} {
    set block [ord::get_db_block]
    set handle [open $file r]
    set nets [dict create]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
        set cut [string last / $pin]
        if {$cut < 0} continue
        set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$cut - 1}]]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "finish: limit report names $pin, whose cell is not in the design" }
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
    }
    close $handle
    return [dict values $nets]
}

# route5's layout crowded the pin fields of the banks, and a repair of the
# nets over a limit there, every other net held, left the router over 1,100
# violations (runs/finish-trials.rst, trials E to G). With the bank diodes
# in rows of their own and the strip groups kept (runs/route6.rst) the
# routed design has about 100 such pins at the slow corner. They are
# repaired here as setup is above, every other signal net held, in a trial
# that is kept if the router closes it to a few violations.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators > $out/limits_repair.rpt
set held_nets {}
begin_trial
set failed [catch {
    set repair_nets [limit_violator_nets $out/limits_repair.rpt]
    set repair_set [dict create]
    foreach net $repair_nets { dict set repair_set [$net getName] 1 }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[dict exists $repair_set [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    utl::report "finish: [llength $repair_nets] nets over a limit repaired, [llength $held_nets] nets held"
    set snapshot [cell_snapshot]
    global_route -start_incremental
    repair_design
    place_changed_cells $snapshot
    unroute_changed_nets $snapshot
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $out/drc_repair.rpt -droute_end_iter 64 -verbose 1 \
        -droute_time_limit 1200
    set violations [count_violations $out/drc_repair.rpt]
} message]
foreach net $held_nets { $net setDoNotTouch 0 }
if {$failed} {
    end_trial -undo
    utl::report "finish: limit repair taken back after an error: $message"
} elseif {$violations > 50} {
    end_trial -undo
    utl::report "finish: limit repair taken back, router left $violations violations"
} else {
    end_trial -keep
    set violation_file $out/drc_repair.rpt
    utl::report "finish: limit repair kept, router left $violations violations"
}

# ----------------------------------------------------------------------------
# Hold in place
# ----------------------------------------------------------------------------

# With the bank input diodes placed with the first placement (trial K of
# runs/route6.rst), the ECO stage's three rounds left one bank input short of
# hold at the fast corner (-0.034 ns in the layout tool, -0.012 ns at
# sign-off: a coefficient bank's A_BIST_DIN[40]). Hold is repaired here in
# place as setup is above, with 0.03 ns in hand, in a trial that is kept if
# the router closes it to a few violations.
begin_trial
set snapshot [cell_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin 0.03
place_changed_cells $snapshot
unroute_changed_nets $snapshot
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out/drc_hold.rpt -droute_end_iter 64 -verbose 1 \
    -droute_time_limit 900
set violations [count_violations $out/drc_hold.rpt]
if {$violations > 50} {
    end_trial -undo
    utl::report "finish: hold repair taken back, router left $violations violations"
} else {
    end_trial -keep
    set violation_file $out/drc_hold.rpt
    utl::report "finish: hold repair kept, router left $violations violations"
}

# ----------------------------------------------------------------------------
# Last router violations
# ----------------------------------------------------------------------------

# The router's last calls stalled at a handful of violations, mostly
# TopMetal1 spacing and Metal5 shorts over the coefficient banks. The nets
# named in the ECO stage's report lose their wires and are routed again
# (violation_nets in flow/eco_lib.tcl), the signal nets below TopMetal1.
# Clock nets keep every layer: on route4's first finish, five clock nets
# held to Metal2-Metal5 left 115 clock pins over the 150 ps edge limit at
# the typical corner (52 on route3) and hold misses at the fast corner.
set nets [violation_nets $violation_file]
utl::report "finish: [llength $nets] nets in the last router violations"
if {[llength $nets]} {
    # The held reset and scan-enable trees are routed too, so their nets
    # are released first.
    foreach net $nets {
        unset_dont_touch [get_nets [$net getName]]
        if {[$net getSigType] ne "CLOCK"} {
            set_net_routing -layers Metal2-Metal5 [get_nets [$net getName]]
        }
    }
    global_route -start_incremental
    foreach net $nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $out/drc_reroute.rpt -droute_end_iter 64 -verbose 1 \
        -droute_time_limit 600
    # With the input paths repaired too, one call left 45 violations on
    # release 1.0's ECO database; two more calls closed it (trial Y).
    foreach call {1 2} {
        if {[count_violations $out/drc_reroute.rpt] == 0} break
        detailed_route -output_drc $out/drc_reroute.rpt -droute_end_iter 64 -verbose 1 \
            -droute_time_limit 600
    }
    utl::report "finish: reroute left [count_violations $out/drc_reroute.rpt] violations"
}

# Antenna faults left after the reroute (3 reset-tree nets on TopMetal1 on
# route4's first finish, ratios up to 208 against 200) get diodes, and the
# router joins them.
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -ratio_margin 15
detailed_route -output_drc $out/drc_antenna.rpt -droute_end_iter 64 -verbose 1 \
    -droute_time_limit 600

# Diodes left 136 nets over the ratio on route5, 124 of them on TopMetal1
# and 70 into bank inputs. Those nets are routed again below TopMetal1
# (reroute_antenna_nets in flow/eco_lib.tcl) and get diodes once more, in a
# trial that is taken back unless the router closes and fewer faults stay.
# On route5's ECO database this took 344 faulty nets to 79, with 89 router
# violations left after one call. The procedure below returns the report
# of the faults that are left.
proc antenna_reroute_trial {report layers tag} {
    global out antenna_diode
    if {[catch { llength [antenna_nets $report] } faults]} {
        utl::report "finish: antenna report $report not read ($faults); no reroute"
        return $report
    }
    if {!$faults} { return $report }
    begin_trial
    set left $faults
    set violations -1
    set failed [catch {
        reroute_antenna_nets $report $layers $out $tag 600
        repair_antennas $antenna_diode -ratio_margin 15
        foreach call {1 2} {
            detailed_route -output_drc $out/drc_$tag.rpt -droute_end_iter 64 -verbose 1 \
                -droute_time_limit 600
            set violations [count_violations $out/drc_$tag.rpt]
            if {$violations == 0} break
        }
        check_antennas -report_file $out/antenna_$tag.rpt
        set left [llength [antenna_nets $out/antenna_$tag.rpt]]
    } message]
    if {$failed} {
        end_trial -undo
        utl::report "finish: antenna reroute on $layers taken back after an error: $message"
        return $report
    } elseif {$violations != 0 || $left >= $faults} {
        end_trial -undo
        utl::report "finish: antenna reroute on $layers taken back ($faults nets before, $left after, $violations router violations)"
        return $report
    }
    end_trial -keep
    utl::report "finish: antenna reroute on $layers kept ($faults nets before, $left after)"
    return $out/antenna_$tag.rpt
}

check_antennas -report_file $out/antenna_repaired.rpt
set antenna_report [antenna_reroute_trial $out/antenna_repaired.rpt Metal2-Metal5 rerouted]

# Release 1.1's reroute left one net, a history bank input with its fault
# on Metal5 (ratio 370). Nets still over the ratio are routed once more
# below Metal5, in a trial of the same kind.
antenna_reroute_trial $antenna_report Metal2-Metal4 rerouted_low

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only. The kit's decap cells break rule M1.b next to the rails.
# The wider fill cells carry Activ and GatPoly, which count toward the
# density rules.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Metal fill up to the kit's density rules, over the core
density_fill -rules $platform/fill.json

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $out/antenna.rpt
detailed_route -check_only -output_drc $out/drc.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $out/crowley.odb
write_def $out/crowley.def
write_verilog $out/crowley.v
write_verilog -include_pwr_gnd $out/crowley_pg.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/crowley.spef

report_scenes $report
foreach corner {slow fast} {
    set handle [open $report a]
    puts $handle "\n==== clocks func_$corner"
    close $handle
    report_clock_latency -scenes func_$corner -digits 3 >> $report
    report_clock_skew -scenes func_$corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_clock_arrivals $out/clock_arrivals.txt {func_slow func_fast}
source scripts/clock_tree.tcl
set clock_tree_scene func_slow
write_clock_tree $out/clock_tree.txt
report_design_area >> $report
