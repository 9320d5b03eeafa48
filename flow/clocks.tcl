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

# Input pins on a clock net: the registers and bank pins of a leaf.
proc leaf_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# The tree builder clusters the bank clock pins with the registers nearest
# to them. Each bank's two clock pins then trade places with registers of one
# of the leaves that drive its read-data registers, so that launch and
# capture of the read path share the whole tree there. Of those leaves the
# one with the earliest slow-corner arrival is taken: the read path binds,
# and a bank clock 0.73 ns later than one of its read-data registers cost
# that much setup, while the address and data paths into the bank have
# several nanoseconds in hand. A trade keeps every leaf's load count, so the
# tree stays as balanced as it was built. Timing must be loaded.
proc clock_pin_arrival {scene pin_name} {
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin_name]]
    if {![regexp {\(clk_core \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "clocks: no clk_core arrival at $pin_name"
    }
    return $late
}

proc join_bank_leaves {scene} {
    set block [ord::get_db_block]
    set touched {}
    foreach bank [bank_instances] {
        set prefix [string range [$bank getName] 0 [expr {[string last . [$bank getName]] - 1}]]
        set leaves {}
        foreach inst [$block getInsts] {
            if {[string first "$prefix.rd_data" [$inst getName]] != 0} continue
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict incr leaves [[$iterm getNet] getName]
        }
        if {![dict size $leaves]} { error "clocks: no read-data register of $prefix has a clock" }
        set best_net ""
        set best_arrival 1e9
        dict for {net_name count} $leaves {
            set register [lindex [lmap iterm [leaf_loads [$block findNet $net_name]] {
                expr {[string first "$prefix.rd_data" [[$iterm getInst] getName]] == 0 ? [$iterm getInst] : [continue]}
            }] 0]
            set arrival [clock_pin_arrival $scene [$register getName]/CLK]
            if {$arrival < $best_arrival} { set best_net $net_name; set best_arrival $arrival }
        }
        set leaf_net [$block findNet $best_net]
        foreach pin {A_CLK A_BIST_CLK} {
            set bank_pin [$bank findITerm $pin]
            set old_net [$bank_pin getNet]
            if {$old_net eq $leaf_net} continue
            # The register to trade is the one on the leaf nearest to the
            # bank's old leaf driver that is not a read-data register of
            # this bank, or else the last read-data register.
            set driver [$old_net getFirstOutput]
            if {$driver eq "NULL"} { error "clocks: the clock of [$bank getName]/$pin has no driver" }
            lassign [[$driver getInst] getLocation] dx dy
            set best ""
            set best_distance 1e12
            foreach iterm [leaf_loads $leaf_net] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq $::bank_cell} continue
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {[string first "$prefix.rd_data" [$inst getName]] == 0} { set distance [expr {$distance + 1e9}] }
                if {$distance < $best_distance} { set best $iterm; set best_distance $distance }
            }
            if {$best eq ""} { error "clocks: leaf [$leaf_net getName] has no register to trade" }
            $best disconnect
            $best connect $old_net
            $bank_pin disconnect
            $bank_pin connect $leaf_net
            lappend touched $old_net $leaf_net
        }
        utl::report "clocks: [$bank getName] on [$leaf_net getName], [dict get $leaves [$leaf_net getName]] read-data registers there, [format %.3f $best_arrival] ns"
    }
    return [lsort -unique $touched]
}

# Clock pins whose edge at the slow corner is slower than the limit get a
# stronger driver, one size a pass. Sign-off allows 150 ps at the typical
# corner, where edges are about four fifths of the slow ones. On a routed
# design the extracted parasitics are kept (estimate 0).
proc sharpen_clock_edges {limit {estimate 1}} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    foreach pass {1 2 3} {
        if {$estimate} { estimate_parasitics -placement }
        set cells [get_cells -filter "is_memory || is_sequential"]
        set drivers {}
        foreach pin [get_pins -of_objects $cells -filter "is_clock"] {
            if {[get_property $pin slew_max] <= $limit} continue
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {[llength $driver] != 1} continue
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] 1
            # A leaf whose own input edge is slow takes its parent along.
            set input [get_pins -of_objects $cell -filter "direction==input"]
            if {[llength $input] == 1 && [get_property $input slew_max] > $limit} {
                set parent [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
                if {[llength $parent] == 1} { dict set drivers [get_full_name [get_cells -of_objects $parent]] 1 }
            }
        }
        set resized 0
        foreach name [dict keys $drivers] {
            set master [get_property [get_cells $name] ref_name]
            if {![dict exists $sizes $master]} continue
            replace_cell [get_cells $name] [dict get $sizes $master]
            incr resized
        }
        utl::report "clocks: pass $pass, [dict size $drivers] clock drivers with edges over $limit ns, $resized resized"
        if {!$resized} break
    }
}

# Register clock pins still over the limit behind the strongest buffer sit
# at the far end of a long leaf wire. Each such leaf gets a second buffer at
# the middle of its far pins, which takes them over. Bank pins are left out:
# a split put them 0.5 ns behind their read-data registers.
proc split_far_leaves {limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    estimate_parasitics -placement
    set cells [get_cells -filter "is_memory || is_sequential"]
    set far {}
    foreach pin [get_pins -of_objects $cells -filter "is_clock"] {
        if {[get_property $pin slew_max] <= $limit} continue
        # Bank pins stay on the leaf of their read-data registers
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::bank_cell} continue
        set net [get_nets -of_objects $pin]
        dict lappend far [get_full_name $net] [get_full_name $pin]
    }
    set index 0
    dict for {net_name pins} $far {
        set items {}
        foreach pin_name $pins {
            set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
            set iterm [$inst findITerm [get_property [get_pins $pin_name] lib_pin_name]]
            lassign [$iterm getAvgXY] ok x y
            lappend items [list $iterm $x $y]
        }
        lassign [centroid $items] x y
        set old_net [[lindex $items 0 0] getNet]
        while {[$block findInst clkbuf_far_$index] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block $master clkbuf_far_$index]
        set net [odb::dbNet_create $block clknet_far_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $old_net
        [$buffer findITerm X] connect $net
        foreach item $items {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
    }
    utl::report "clocks: [dict size $far] leaves with far clock pins split"
}

# The read-data register of each bank output moves onto its pin, and the
# buffers that repair put between them go. Repairs had strung up to thirteen
# buffers and inverters out and back over 370 um on these nets, and the read
# path, which binds, lost 0.9 ns to them.
proc place_read_registers {} {
    set block [ord::get_db_block]
    set names {}
    foreach bank [bank_instances] {
        foreach iterm [$bank getITerms] {
            if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set instances {}
            set loads {}
            fanout_network [$iterm getNet] 0 instances loads
            foreach inst $instances {
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
            }
        }
    }
    if {[llength $names]} { remove_buffers {*}[lsort -unique $names] }
    set moved 0
    foreach bank [bank_instances] {
        foreach iterm [$bank getITerms] {
            if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] ok x y
            foreach load [leaf_loads [$iterm getNet]] {
                set inst [$load getInst]
                if {![string match {*rd_data*} [$inst getName]]} continue
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr moved
            }
            # Later repairs put buffers on these nets and the legalizer took
            # them up to 470 um away from the full rows at the bank edge
            # (route4: 18 of 770 read-data nets, up to 198 fF on the pin).
            [$iterm getNet] setDoNotTouch 1
        }
    }
    utl::report "clocks: [llength [lsort -unique $names]] buffers removed from bank outputs, $moved read-data registers moved onto their pins"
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
    # The tree goes up to one root buffer, so that its driver sees one short
    # wire. With up to eight top buffers spread over the die on the driver's
    # own net, repair strung 40 small buffers between them, and that chain
    # cost 5.3 ns of recovery and of the clock gate enables fed by the reset.
    while {[llength $items] > 1 || $level == 0} {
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

# The cells of a reset synchronizer (its two flops, the test bypass mux and
# the inverter of an inverted tree) move beside the root of the tree that it
# drives, so that the synchronizer's output wire is short. The reset pin's
# wire to the synchronizer is then the long one, and it is bounded by the
# reset's max_delay and buffered by repair.
proc move_reset_sync {domain prefix} {
    set block [ord::get_db_block]
    set root [$block findInst ${prefix}_[expr {[tree_size $prefix] - 1}]]
    lassign [$root getLocation] x y
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first "u_core.u_clock_reset.u_${domain}_reset_sync." $name] == 0 || $name eq "${prefix}_invert"} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    utl::report "clocks: $moved cells of the $domain reset synchronizer beside [$root getName]"
}

# Count of buffers that grow_tree built under a prefix; the last is the root.
proc tree_size {prefix} {
    set block [ord::get_db_block]
    set count 0
    while {[$block findInst ${prefix}_$count] ne "NULL"} { incr count }
    return $count
}

# Removes the buffers that placement repair put on the reset pin's net, which
# formed chains that ran out and back across the die once the synchronizers
# moved. Repair buffers the net again.
proc strip_reset_pin_buffers {} {
    set block [ord::get_db_block]
    set instances {}
    set loads {}
    fanout_network [[[$block findInst u_pad_rst_n] findITerm p2c] getNet] 0 instances loads
    # The request gates of the packet and output paths pass the pin on to
    # their synchronizers, so their output nets are cleared too.
    foreach load $loads {
        set inst [[lindex $load 0] getInst]
        if {![string match sg13g2_and* [[$inst getMaster] getName]]} continue
        set gate_loads {}
        fanout_network [[$inst findITerm X] getNet] 0 instances gate_loads
    }
    set names [lmap inst [lsort -unique $instances] {
        expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
    }]
    if {[llength $names]} { remove_buffers {*}$names }
    utl::report "clocks: [llength $names] buffers removed from the reset pin's net"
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
# Registers on the packet tree
# ----------------------------------------------------------------------------

# Every register on a packet clock leaf belongs to the packet domain. An
# earlier way of hanging the banks put four bank read registers on a packet
# leaf, which the crossing check found only after routing.
proc check_packet_leaves {} {
    set block [ord::get_db_block]
    set packet_domain {u_core.u_pkt_capture.* u_core.u_pkt_fifo.* u_core.u_clock_reset.u_pkt_reset_sync.*}
    set strays {}
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_pkt_leaf_* [$inst getName]]} continue
        foreach iterm [leaf_loads [[$inst findITerm X] getNet]] {
            set name [[$iterm getInst] getName]
            incr count
            set own 0
            foreach pattern $packet_domain { if {[string match $pattern $name]} { set own 1 } }
            if {!$own} { lappend strays $name }
        }
    }
    if {!$count} { error "clocks: no register hangs on a packet clock leaf" }
    if {[llength $strays]} { error "clocks: [llength $strays] registers outside the packet domain on packet leaves: [lrange $strays 0 4]" }
    utl::report "clocks: $count packet leaf loads, all in the packet domain"
}

# ----------------------------------------------------------------------------
# Strip groups
# ----------------------------------------------------------------------------

# Cells that the trees and repairs add join no strip group, and the strips
# are fences, so the legalizer takes every added cell that lands in a strip
# out of it: on trial K's tree stage, legalization after the fanout trees
# moved cells up to 488 um, and a lane leaf buffer ended 250 um from its
# eight registers, whose clock pins then had 242 ps of slew at the typical
# corner. Before each legalization, each added cell joins the group of the
# strip in which it lies.
proc join_strip_groups {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} continue
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2 group
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    utl::report "clocks: $joined added cells joined the strip groups in which they lie"
    return $joined
}
