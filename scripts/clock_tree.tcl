# ============================================================================
# clock_tree.tcl
# Core clock tree nodes with arrivals and wires
# ============================================================================

# Sourced by a flow stage, or run alone on a stage's database:
#   TREE_DB=build/flow/route/crowley.odb [TREE_SPEF=...] TREE_OUT=file, run with -exit by the layout tool
# Writes one line a node of the clk_core tree, from the pad to the sinks:
#   node instance master level parent x y wire_um arrival_ns slew_ns gated group
# with the late arrival and slew at the node's clock input at the slow corner
# in func, counted from the pad pin. Sinks are registers and bank clock pins.

proc clock_tree_walk {handle} {
    set block [ord::get_db_block]
    set pad_pin [get_pins u_pad_clk_core/pad]
    set origin [clock_tree_arrival $pad_pin]
    if {$origin eq ""} { error "clock_tree: no clk_core arrival at the pad" }
    set root [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
    set queue [list [list $root 0 u_pad_clk_core 0]]
    set count 0
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level parent gated
        set driver [$net getFirstOutput]
        lassign [clock_tree_point $driver] dx dy
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            lassign [clock_tree_point $iterm] x y
            set wire [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}]
            set sta_pin [get_pins [clock_tree_sta_name $name]/[[$iterm getMTerm] getName]]
            # The packet clock's mux passes clk_core only in test modes.
            set late [clock_tree_arrival $sta_pin]
            if {$late eq ""} continue
            set arrival [expr {$late - $origin}]
            set slew [get_property $sta_pin slew_max]
            set kind sink
            set outputs [lmap term [$inst getITerms] {
                expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}
            }]
            set clock_input [expr {[$master getName] eq $::bank_cell || [[$iterm getMTerm] getSigType] eq "CLOCK"
                                   || [string match *CLK* [[$iterm getMTerm] getName]]}]
            if {[string match *lgcp* [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set kind gate
            } elseif {[llength $outputs] == 1 && !$clock_input && [$master getType] eq "CORE"} {
                set kind buffer
            } elseif {!$clock_input} {
                continue
            }
            set group [expr {[$inst getGroup] eq "NULL" ? "-" : [[$inst getGroup] getName]}]
            puts $handle [format "%s %s %s %d %s %.2f %.2f %.1f %.4f %.4f %d %s" $kind $name [$master getName] \
                [expr {$level + 1}] $parent [expr {$x / 1000.0}] [expr {$y / 1000.0}] $wire $arrival $slew \
                [expr {$gated || $kind eq "gate"}] $group]
            incr count
            if {$kind ne "sink"} {
                lappend queue [list [[lindex $outputs 0] getNet] [expr {$level + 1}] $name \
                    [expr {$gated || $kind eq "gate"}]]
            }
        }
    }
    return $count
}

proc clock_tree_point {iterm} {
    if {[$iterm getInst] ne "NULL"} {
        set box [[$iterm getInst] getBBox]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} { return [list $x $y] }
        }
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {0 0}
}

# The database escapes brackets in flat names; timing names do not.
proc clock_tree_sta_name {name} {
    string map {\\[ [ \\] ]} $name
}

proc clock_tree_arrival {pin} {
    set scope [expr {[info exists ::clock_tree_scene] ? [list -scene $::clock_tree_scene] : {}}]
    sta::with_output_to_variable text [list report_arrival {*}$scope -digits 4 $pin]
    if {![regexp {\(clk_core \^\) r [-\d.]+:([-\d.]+)} $text -> late]} { return "" }
    return $late
}

proc write_clock_tree {file} {
    set handle [open $file w]
    set count [clock_tree_walk $handle]
    close $handle
    if {!$count} { error "clock_tree: no nodes below the clk_core pad" }
    utl::report "clock_tree: $count nodes to $file"
}

# ----------------------------------------------------------------------------
# Alone on a stage's database
# ----------------------------------------------------------------------------

if {[info exists ::env(TREE_DB)]} {
    source flow/setup.tcl
    read_db $::env(TREE_DB)
    set ::clock_tree_built 1
    read_sdc constraints/crowley_func.sdc
    set_propagated_clock [all_clocks]
    load_parasitics
    if {[info exists ::env(TREE_SPEF)]} {
        read_spef $::env(TREE_SPEF)
    } else {
        estimate_parasitics -placement
    }
    write_clock_tree $::env(TREE_OUT)
}
