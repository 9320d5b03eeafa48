# ============================================================================
# finish.tcl
# Fill, final checks, parasitics and final views
# ============================================================================

source flow/setup.tcl
source flow/modes.tcl
source flow/clocks.tcl
source flow/eco_lib.tcl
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
# violations left after one call.
check_antennas -report_file $out/antenna_repaired.rpt
if {[catch { llength [antenna_nets $out/antenna_repaired.rpt] } faults]} {
    utl::report "finish: antenna report not read ($faults); no reroute"
    set faults 0
}
if {$faults} {
    begin_trial
    set left $faults
    set violations -1
    set failed [catch {
        reroute_antenna_nets $out/antenna_repaired.rpt Metal2-Metal5 $out antenna_reroute 600
        repair_antennas $antenna_diode -ratio_margin 15
        foreach call {1 2} {
            detailed_route -output_drc $out/drc_antenna_reroute.rpt -droute_end_iter 64 -verbose 1 \
                -droute_time_limit 600
            set violations [count_violations $out/drc_antenna_reroute.rpt]
            if {$violations == 0} break
        }
        check_antennas -report_file $out/antenna_rerouted.rpt
        set left [llength [antenna_nets $out/antenna_rerouted.rpt]]
    } message]
    if {$failed} {
        end_trial -undo
        utl::report "finish: antenna reroute taken back after an error: $message"
    } elseif {$violations != 0 || $left >= $faults} {
        end_trial -undo
        utl::report "finish: antenna reroute taken back ($faults nets before, $left after, $violations router violations)"
    } else {
        end_trial -keep
        utl::report "finish: antenna reroute kept ($faults nets before, $left after)"
    }
}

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
report_design_area >> $report
