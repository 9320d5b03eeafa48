# ============================================================================
# clocks.tcl
# Bank leaves, packet clock, fanout trees and clock arrivals
# ============================================================================

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

proc bank_instances {} {
    global bank_cell
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $bank_cell} { lappend banks $inst }
    }
    return $banks
}

# The banks leave the tree builder's view, so that it clusters registers
# alone. Each bank keeps its clock net in a list for the leaves built later.
proc detach_bank_clocks {} {
    set detached {}
    foreach bank [bank_instances] {
        set net [[$bank findITerm A_CLK] getNet]
        foreach pin {A_CLK A_BIST_CLK} { [$bank findITerm $pin] disconnect }
        lappend detached [list $bank $net]
    }
    return $detached
}

# Each bank goes onto the leaf that drives most of its read-data registers,
# so that launch and capture of the read path share the whole tree. The
# leaf makes room for the two bank pins by handing registers to the nearest
# leaves that have room, which keeps every leaf within the fanout of 8.
proc leaf_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc attach_bank_clocks {detached} {
    set block [ord::get_db_block]
    set spare {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {[llength [leaf_loads $net]] < 8} { lappend spare $inst }
    }

    foreach entry $detached {
        lassign $entry bank root_net
        set prefix [string range [$bank getName] 0 [expr {[string last . [$bank getName]] - 1}]]
        set leaves {}
        foreach inst [$block getInsts] {
            if {[string first "$prefix.rd_data" [$inst getName]] != 0} continue
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$driver ne "NULL"} { dict incr leaves [[$driver getInst] getName] }
        }
        set leaf [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
        set net [[$leaf findITerm X] getNet]

        # Registers move only to leaves of the same tree. The tree builder
        # names a leaf after its root net, and a packet clock leaf once took
        # four bank registers into the wrong domain.
        set tree [string range [$leaf getName] [string last __ [$leaf getName]] end]

        while {[llength [leaf_loads $net]] > 6} {
            set moved [lindex [leaf_loads $net] end]
            lassign [$moved getAvgXY] ok x y
            set best ""
            set best_distance 1e12
            foreach other $spare {
                if {$other eq $leaf || ![string match *$tree [$other getName]]} continue
                set other_net [[$other findITerm X] getNet]
                if {[llength [leaf_loads $other_net]] >= 8} continue
                lassign [$other getLocation] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$distance < $best_distance} { set best $other; set best_distance $distance }
            }
            if {$best eq ""} { error "clocks: no leaf has room for a register of $prefix" }
            $moved disconnect
            $moved connect [[$best findITerm X] getNet]
        }
        foreach pin {A_CLK A_BIST_CLK} { [$bank findITerm $pin] connect $net }
        if {$root_net ne "NULL" && [llength [$root_net getITerms]] == 0 && [llength [$root_net getBTerms]] == 0} {
            odb::dbNet_destroy $root_net
        }
        utl::report "clocks: [$bank getName] on [$leaf getName]"
    }
}

# ----------------------------------------------------------------------------
# Packet clock tree
# ----------------------------------------------------------------------------

# Buffers below a net, down to the registers.
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend found $inst
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend found {*}[tree_buffers $out] }
    }
    return $found
}

# Items {object x y} sorted along the pad column and cut into runs of at
# most size items that span at most span database units, so that no leaf
# wire runs past a pad pitch.
proc cluster_by_y {items size span} {
    set keyed [lsort -integer -index 2 [lsort -integer -index 1 $items]]
    set groups {}
    set group {}
    foreach item $keyed {
        if {[llength $group] == $size || ([llength $group] && [lindex $item 2] - [lindex $group 0 2] > $span)} {
            lappend groups $group
            set group {}
        }
        lappend group $item
    }
    if {[llength $group]} { lappend groups $group }
    return $groups
}

proc centroid {items} {
    set x 0; set y 0
    foreach item $items { incr x [lindex $item 1]; incr y [lindex $item 2] }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# The packet registers stand in one column beside the west pads, so a tree
# of one root, a trunk buffer for each run of eight leaves and leaves of at
# most eight sinks within 100 um keeps the insertion delay short. The tree
# builder's own tree took five levels below the test mux.
proc build_packet_tree {mux_pin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set mux [$block findInst [lindex [split $mux_pin /] 0]]
    set root_net [[$mux findITerm X] getNet]

    set old [tree_buffers $root_net]
    set feed [[$mux findITerm A0] getNet]
    set feed_driver [$feed getFirstOutput]
    if {$feed_driver ne "NULL" && [string match sg13g2_buf_* [[[$feed_driver getInst] getMaster] getName]]} {
        lappend old [$feed_driver getInst]
    }
    if {[llength $old]} { remove_buffers {*}[lmap inst $old { $inst getName }] }
    set root_net [[$mux findITerm X] getNet]

    set sinks {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
    }

    set leaf_master [$db findMaster sg13g2_buf_8]
    set trunk_master [$db findMaster sg13g2_buf_16]
    set leaves {}
    set index 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach group [cluster_by_y $sinks 8 [expr {100 * $dbu}]] {
        lassign [centroid $group] x y
        set leaf [odb::dbInst_create $block $leaf_master clkbuf_pkt_leaf_$index]
        set net [odb::dbNet_create $block clknet_pkt_leaf_$index]
        $net setSigType CLOCK
        [$leaf findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
        }
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        lappend leaves [list $leaf $x $y]
        incr index
    }

    set halves [cluster_by_y $leaves 8 [expr {100000 * $dbu}]]
    lassign [$mux getLocation] mux_x mux_y
    set root [odb::dbInst_create $block $trunk_master clkbuf_pkt_root]
    set trunk [odb::dbNet_create $block clknet_pkt_root]
    $trunk setSigType CLOCK
    [$root findITerm A] connect $root_net
    [$root findITerm X] connect $trunk
    $root setLocation $mux_x $mux_y
    $root setPlacementStatus PLACED
    set index 0
    foreach half $halves {
        lassign [centroid $half] x y
        set middle [odb::dbInst_create $block $trunk_master clkbuf_pkt_mid_$index]
        set net [odb::dbNet_create $block clknet_pkt_mid_$index]
        $net setSigType CLOCK
        [$middle findITerm A] connect $trunk
        [$middle findITerm X] connect $net
        foreach item $half { [[lindex $item 0] findITerm A] connect $net }
        $middle setLocation $x $y
        $middle setPlacementStatus PLACED
        incr index
    }
    utl::report "clocks: packet tree of [llength $sinks] sinks, [llength $leaves] leaves, [llength $halves] trunks"
}

# ----------------------------------------------------------------------------
# Arrival dump
# ----------------------------------------------------------------------------

# Rising-edge arrival, early and late, of clk_core at every register clock pin
# and bank clock pin, with the arrival at the pad's bond pin for reference.
# Clock gates are left out, since they are no sinks. One line each: scene,
# pin, cell, early, late.
proc write_clock_arrivals {file scenes} {
    set handle [open $file w]
    set cells [get_cells -filter "is_memory || is_sequential"]
    set cells [lmap cell $cells { expr {[string match *lgcp* [get_property $cell ref_name]] ? [continue] : $cell} }]
    set pins [get_pins -of_objects $cells -filter "is_clock"]
    foreach scene $scenes {
        foreach kind {port sink} {
            set list [expr {$kind eq "port" ? [get_pins u_pad_clk_core/pad] : $pins}]
            foreach pin $list {
                sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
                if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
                    set cell [expr {$kind eq "port" ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
                    puts $handle "$scene [get_full_name $pin] $cell $early $late"
                }
            }
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Fanout trees for scan enable and the core reset
# ----------------------------------------------------------------------------

# Buffers and inverters between a net's driver and its end loads, and the end
# loads with the count of inversions ahead of each, taken modulo 2.
proc fanout_network {net parity instances_name loads_name} {
    upvar $instances_name instances $loads_name loads
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
            lappend loads [list $iterm $parity]
            continue
        }
        lappend instances $inst
        set next [expr {$kind eq "inv" ? 1 - $parity : $parity}]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                fanout_network [$out getNet] $next instances loads
            }
        }
    }
}

# Groups of at most size items {object x y}, cut near the median of the wider
# side, at a multiple of size, until each is small enough.
proc split_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
    set half [expr {$size * int(ceil([llength $sorted] / (2.0 * $size)))}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}

# Buffers of eight loads each, placed at the middle of their loads, level by
# level up to the net's driver. The levels above the first drive wires of up
# to a millimetre and get the strongest buffer. The tree is set dont_touch,
# because repair otherwise cuts those wires into chains of small buffers.
proc grow_tree {root_net prefix} {
    set block [ord::get_db_block]
    set items {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend items [list $iterm $x $y]
    }
    set level 0
    set index 0
    set built {}
    while {[llength $items] > 8} {
        set next {}
        set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]]
        foreach group [split_groups $items 8] {
            lassign [centroid $group] x y
            set buffer [odb::dbInst_create $block $master ${prefix}_$index]
            lappend built ${prefix}_$index ${prefix}_net_$index
            set net [odb::dbNet_create $block ${prefix}_net_$index]
            [$buffer findITerm X] connect $net
            foreach item $group {
                set object [lindex $item 0]
                if {$level > 0} { set object [$object findITerm A] }
                $object disconnect
                $object connect $net
            }
            [$buffer findITerm A] connect $root_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $buffer $x $y]
            incr index
        }
        set items $next
        incr level
    }
    utl::report "clocks: $prefix tree of $level levels and $index buffers"
    return $built
}

# Keeps the named tree buffers and their nets as built.
proc hold_tree {built} {
    foreach {cell net} $built {
        set_dont_touch [get_cells $cell]
        set_dont_touch [get_nets $net]
    }
}

# Replaces the buffers and inverters between a driver pin and its end loads
# with buffer trees, one for the loads of each polarity. Repair built these
# nets as chains up to 41 buffers deep.
proc build_fanout_tree {driver_iterm prefix} {
    set block [ord::get_db_block]
    set root_net [$driver_iterm getNet]
    set instances {}
    set loads {}
    fanout_network $root_net 0 instances loads
    foreach load $loads { [lindex $load 0] disconnect }
    foreach inst [lsort -unique $instances] {
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {$net ne "NULL" && $net ne $root_net && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
        }
    }

    set inverted_net ""
    foreach load $loads {
        lassign $load iterm parity
        if {$parity == 0} {
            $iterm connect $root_net
            continue
        }
        if {$inverted_net eq ""} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] ${prefix}_invert]
            set inverted_net [odb::dbNet_create $block ${prefix}_inverted]
            [$inverter findITerm A] connect $root_net
            [$inverter findITerm Y] connect $inverted_net
            set driver [$driver_iterm getInst]
            $inverter setLocation {*}[$driver getLocation]
            $inverter setPlacementStatus PLACED
        }
        $iterm connect $inverted_net
    }
    set built [grow_tree $root_net $prefix]
    if {$inverted_net ne ""} { lappend built {*}[grow_tree $inverted_net ${prefix}_inverted] }
    return $built
}

# ----------------------------------------------------------------------------
# Stray registers on the packet tree
# ----------------------------------------------------------------------------

# Registers outside the packet domain that hang on a packet clock leaf go
# back to the nearest core clock leaf that has room. Returns the nets whose
# pins changed, for the router.
proc return_strays {} {
    set block [ord::get_db_block]
    set packet_domain {u_core.u_pkt_capture.* u_core.u_pkt_fifo.* u_core.u_clock_reset.u_pkt_reset_sync.*}
    set core_leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_*__000814_ [$inst getName]]} { lappend core_leaves $inst }
    }
    set touched {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_pkt_leaf_* [$inst getName]]} continue
        set packet_net [[$inst findITerm X] getNet]
        foreach iterm [leaf_loads $packet_net] {
            set name [[$iterm getInst] getName]
            set own 0
            foreach pattern $packet_domain { if {[string match $pattern $name]} { set own 1 } }
            if {$own} continue
            lassign [$iterm getAvgXY] ok x y
            set best ""
            set best_distance 1e12
            foreach leaf $core_leaves {
                if {[llength [leaf_loads [[$leaf findITerm X] getNet]]] >= 8} continue
                lassign [$leaf getLocation] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
            }
            set core_net [[$best findITerm X] getNet]
            $iterm disconnect
            $iterm connect $core_net
            lappend touched $packet_net $core_net
            utl::report "clocks: $name back on [$best getName]"
        }
    }
    return [lsort -unique $touched]
}
