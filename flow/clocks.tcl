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

proc clock_pin_arrival {scene pin_name} {
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin_name]]
    if {![regexp {\(clk_core \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "clocks: no clk_core arrival at $pin_name"
    }
    return $late
}

# Each bank's two clock pins move onto one of the leaves that drive its
# read-data registers, so that launch and capture of the read path share
# the whole tree there. Of those leaves with room for the pins the one with
# the earliest slow-corner arrival is taken: the read path binds, and a bank
# clock 0.73 ns later than one of its read-data registers cost that much
# setup, while the address and data paths into the bank have several
# nanoseconds in hand. Leaves are short, so a bank whose read-data leaves
# are full keeps its pins where the tree put them. Timing must be loaded.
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
            dict set leaves [[$iterm getNet] getName] [$inst getName]
        }
        if {![dict size $leaves]} { error "clocks: no read-data register of $prefix has a clock" }
        set best ""
        set best_arrival 1e9
        dict for {net_name register} $leaves {
            set net [$block findNet $net_name]
            set moving 0
            foreach pin {A_CLK A_BIST_CLK} {
                if {[[$bank findITerm $pin] getNet] ne $net} { incr moving }
            }
            if {[llength [leaf_loads $net]] + $moving > 8} continue
            set arrival [clock_pin_arrival $scene [string map {\\[ [ \\] ]} $register]/CLK]
            if {$arrival < $best_arrival} { set best $net; set best_arrival $arrival }
        }
        if {$best eq ""} {
            utl::report "clocks: [$bank getName] stays, its read-data leaves are full"
            continue
        }
        foreach pin {A_CLK A_BIST_CLK} {
            set bank_pin [$bank findITerm $pin]
            if {[$bank_pin getNet] eq $best} continue
            lappend touched [$bank_pin getNet] $best
            $bank_pin disconnect
            $bank_pin connect $best
        }
        utl::report "clocks: [$bank getName] on [$best getName], [format %.3f $best_arrival] ns"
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
    set removed 0
    foreach bank [bank_instances] {
        foreach iterm [$bank getITerms] {
            if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] ok x y
            # Placement repair also puts inverter pairs on these nets, which
            # remove_buffers leaves. They are taken out, since the register
            # moves onto the pin. Moved with it, the legalizer had left one
            # 355 um from its pin (65.2 fF on A_DOUT[29] of a coefficient
            # bank at sign-off, against 64 fF).
            set instances {}
            set loads {}
            fanout_network [$iterm getNet] 0 instances loads
            if {[llength $instances] && [llength $loads] == 1 && [lindex $loads 0 1] == 0} {
                set load [lindex $loads 0 0]
                set inverters [lmap inst $instances {
                    expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? $inst : [continue]}
                }]
                if {[llength $inverters] == [llength $instances]} {
                    $load disconnect
                    set nets [lmap inst $inverters { [$inst findITerm Y] getNet }]
                    foreach inst $inverters { odb::dbInst_destroy $inst }
                    foreach net $nets {
                        if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
                    }
                    $load connect [$iterm getNet]
                    incr removed [llength $inverters]
                }
            }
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
    utl::report "clocks: [llength [lsort -unique $names]] buffers and $removed inverters removed from bank outputs, $moved read-data registers moved onto their pins"
}

# ----------------------------------------------------------------------------
# Core clock tree
# ----------------------------------------------------------------------------

# A point inside a bank or its halo moves to the nearest edge of the halo,
# where rows are. Left inside, the legalizer moved buffers up to 400 um.
proc point_off_banks {x y} {
    set halo [expr {12 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach bank [bank_instances] {
        set box [$bank getBBox]
        set x1 [expr {[$box xMin] - $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set x2 [expr {[$box xMax] + $halo}]
        set y2 [expr {[$box yMax] + $halo}]
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# One buffer a group of items {iterm x y}, placed at the group's centroid and
# driving the group's pins. Returns the buffers' inputs as items.
proc drive_groups {groups master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set half_width [expr {[$master getWidth] / 2}]
    set inputs {}
    foreach group $groups {
        set index [incr ::clock_buffer_count($prefix)]
        lassign [point_off_banks {*}[centroid $group]] x y
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
        }
        $buffer setLocation [expr {$x - $half_width}] [expr {$y - 1890}]
        $buffer setPlacementStatus PLACED
        lappend inputs [list [$buffer findITerm A] $x $y]
    }
    return $inputs
}

proc pin_items {iterms} {
    lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "clocks: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
        list $iterm $x $y
    }
}

# Groups of at most size items {object x y} whose box spans at most span
# database units (width plus height), cut on the wider side.
proc split_compact {items size span} {
    set count [llength $items]
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $size && $span_x + $span_y <= $span)} { return [list $items] }
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
    set half [expr {$count <= $size ? $count / 2 : $size * int(ceil($count / (2.0 * $size)))}]
    concat [split_compact [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
           [split_compact [lrange $sorted $half end] $size $span]
}

# A copy of a clock gate with the same enables and a clock output net of its
# own.
set clock_buffer_count(gate_clone) 0
proc clone_gate {gate} {
    set block [ord::get_db_block]
    set index [incr ::clock_buffer_count(gate_clone)]
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
    foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin eq "CLK" || [$iterm getNet] eq "NULL"} continue
        [$clone findITerm $pin] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block clknet_gate_clone_$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    return $clone
}

# One node of an H-tree over a box: the box is halved on its longer side
# until depth is spent, and each tile's items {iterm x y} hang on taps at its
# centre, eight to a tap. A node buffer at the centre of each box drives the
# nodes of its halves. Returns the inputs of the box's top buffers as items.
proc h_tree_node {items x1 y1 x2 y2 depth} {
    if {![llength $items]} { return {} }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {$depth == 0} {
        set loads $items
        set prefix clkbuf_core_tap
    } else {
        set first {}
        set second {}
        foreach item $items {
            if {$x2 - $x1 >= $y2 - $y1} {
                if {[lindex $item 1] < $x} { lappend first $item } else { lappend second $item }
            } elseif {[lindex $item 2] < $y} { lappend first $item } else { lappend second $item }
        }
        if {$x2 - $x1 >= $y2 - $y1} {
            set loads [concat [h_tree_node $first $x1 $y1 $x $y2 [expr {$depth - 1}]] \
                              [h_tree_node $second $x $y1 $x2 $y2 [expr {$depth - 1}]]]
        } else {
            set loads [concat [h_tree_node $first $x1 $y1 $x2 $y [expr {$depth - 1}]] \
                              [h_tree_node $second $x1 $y $x2 $y2 [expr {$depth - 1}]]]
        }
        set prefix clkbuf_core_h$depth
    }
    set inputs {}
    lassign [point_off_banks $x $y] x y
    foreach group [split_groups $loads 8] {
        set input [lindex [drive_groups [list $group] sg13g2_buf_16 $prefix] 0]
        [[lindex $input 0] getInst] setLocation [expr {$x - 1440}] [expr {$y - 1890}]
        lappend inputs [list [lindex $input 0] $x $y]
    }
    return $inputs
}

proc build_h_tree {items depth} {
    set core [[ord::get_db_block] getCoreArea]
    set roots [h_tree_node $items [$core xMin] [$core yMin] [$core xMax] [$core yMax] $depth]
    if {[llength $roots] != 1} { error "clocks: H-tree with [llength $roots] roots" }
    return [lindex $roots 0]
}

# Each gate's registers hang on leaves that it drives, and a gate whose
# leaves lie apart is cloned, one copy at the centre of each group of up to
# three close leaves, since the gate's own drive is weak. The frame buffer's
# entry gates had registers 1.4 mm apart. Returns the clock pins of the
# gates and their copies as items.
proc hang_gated_leaves {gates} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set leaf_span [expr {150 * $dbu}]
    set gate_span [expr {120 * $dbu}]
    set items {}
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks [leaf_loads $gated_net]
        set gate_leaves [drive_groups [split_compact [pin_items $sinks] 8 $leaf_span] sg13g2_buf_4 clkbuf_gate_leaf]
        set copy $gate
        foreach group [split_compact $gate_leaves 3 $gate_span] {
            if {$copy eq ""} { set copy [clone_gate $gate] }
            set net [[$copy findITerm GCLK] getNet]
            foreach item $group { [lindex $item 0] connect $net }
            lassign [point_off_banks {*}[centroid $group]] x y
            $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - 1890}]
            $copy setPlacementStatus PLACED
            lappend items [list [$copy findITerm CLK] $x $y]
            set copy ""
        }
    }
    return $items
}

# The clk_core tree is built level by level, so that every register sees the
# same count of stages from the pad. Free registers hang on a leaf and a
# middle buffer. A clock gate, or each of its copies, takes the place of the
# middle buffer. Above that, groups of eight buffers hang on
# the taps of an H-tree over the core, and a trunk of repeaters runs to its
# root from the pad.
proc build_core_clock {trunk_step} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pad_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
    set free {}
    set gates {}
    foreach iterm [$pad_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        } else {
            lappend free $iterm
        }
    }

    set leaf_span [expr {150 * $dbu}]
    set middle_span [expr {400 * $dbu}]
    set leaves [drive_groups [split_compact [pin_items $free] 8 $leaf_span] sg13g2_buf_8 clkbuf_core_leaf]
    set upper [drive_groups [split_compact $leaves 8 $middle_span] sg13g2_buf_8 clkbuf_core_mid]
    lappend upper {*}[hang_gated_leaves $gates]
    set items [drive_groups [split_compact $upper 8 $middle_span] sg13g2_buf_16 clkbuf_core_c]
    lassign [build_h_tree $items 4] root_pin root_x root_y

    # Trunk from the pad pin to the root, one repeater every trunk_step
    lassign [[[$block findInst u_pad_clk_core] findITerm p2c] getAvgXY] found pad_x pad_y
    set length [expr {abs($root_x - $pad_x) + abs($root_y - $pad_y)}]
    set count [expr {max(1, int(ceil(double($length) / ($trunk_step * $dbu))))}]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set next $root_pin
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        set fraction [expr {double($index) / $count}]
        set x [expr {int($pad_x + ($root_x - $pad_x) * $fraction)}]
        set y [expr {int($pad_y + ($root_y - $pad_y) * $fraction)}]
        set y [expr {max($y, [[$block getCoreArea] yMin] + 2000)}]
        lassign [point_off_banks $x $y] x y
        set repeater [odb::dbInst_create $block $master clkbuf_core_trunk_$index]
        set net [odb::dbNet_create $block clkbuf_core_trunk_net_$index]
        $net setSigType CLOCK
        [$repeater findITerm X] connect $net
        $next connect $net
        $repeater setLocation [expr {$x - [$master getWidth] / 2}] $y
        $repeater setPlacementStatus PLACED
        set next [$repeater findITerm A]
    }
    $next connect $pad_net
    utl::report "clocks: clk_core tree of [llength $free] free pins and [llength $gates] gates with $::clock_buffer_count(gate_clone) clones, [llength $leaves] free leaves, [llength $items] tap loads, $count trunk repeaters"
}

# Clock output of a tree element: a buffer, a delay cell or a clock gate
# reached at its clock pin. Empty for a sink.
proc tree_output {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master]} {
        return [[[$iterm getInst] findITerm X] getNet]
    }
    if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        return [[[$iterm getInst] findITerm GCLK] getNet]
    }
    return ""
}

# Latest clk_core arrival at the registers and bank pins below a net, kept
# for each net in ::clock_subtree_latest.
proc subtree_latest {net scene} {
    set latest -1e9
    foreach iterm [leaf_loads $net] {
        set out [tree_output $iterm]
        if {$out eq "NULL"} continue
        if {$out ne ""} {
            set arrival [subtree_latest $out $scene]
        } elseif {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
            # A test clock mux is timed through feed_test_clock_mux
            continue
        } else {
            set inst [$iterm getInst]
            set name [string map {\\[ [ \\] ]} [$inst getName]]/[[$iterm getMTerm] getName]
            set arrival [clock_pin_arrival $scene $name]
        }
        set latest [expr {max($latest, $arrival)}]
    }
    dict set ::clock_subtree_latest [$net getName] $latest
    return $latest
}

# Delay ahead of the early branches of the clk_core tree. From the root down,
# a buffer whose registers all arrive more than a threshold before the
# latest register gets a delay cell at its input, chosen to stay under the
# gap, and the branches below it are judged again with that delay counted.
# A few passes close the gaps that one cell cannot.
proc balance_core_clock {scene threshold passes} {
    set block [ord::get_db_block]
    # Gaps for each cell, about a third above its delay at the slow corner
    # with one buffer as load, since its slow edge also slows the next stage.
    set delays {
        0.80 sg13g2_dlygate4sd3_1
        0.45 sg13g2_dlygate4sd2_1
        0.32 sg13g2_dlygate4sd1_1
        0.16 sg13g2_buf_1
    }
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set ::clock_subtree_latest {}
        set root_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
        set latest [subtree_latest $root_net $scene]
        # The target stays that of the first pass, so that a cell that
        # overshoots its gap does not raise the bar for the others.
        if {$pass == 1} { set target $latest }
        set queue [list $root_net]
        set inserted 0
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [leaf_loads $net] {
                set inst [$iterm getInst]
                set out [tree_output $iterm]
                if {$out eq "" || $out eq "NULL"} continue
                set gap [expr {$target - [dict get $::clock_subtree_latest [$out getName]]}]
                set cell ""
                if {$gap > $threshold} {
                    foreach {delay master} $delays {
                        if {$gap >= $delay} { set cell $master; break }
                    }
                }
                if {$cell eq ""} {
                    lappend queue $out
                    continue
                }
                set index [incr ::clock_buffer_count(clkbuf_core_delay)]
                set delay_inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_core_delay_$index]
                set delay_net [odb::dbNet_create $block clkbuf_core_delay_net_$index]
                $delay_net setSigType CLOCK
                $iterm disconnect
                $iterm connect $delay_net
                [$delay_inst findITerm A] connect $net
                [$delay_inst findITerm X] connect $delay_net
                $delay_inst setLocation {*}[$inst getLocation]
                $delay_inst setPlacementStatus PLACED
                incr inserted
            }
        }
        utl::report "clocks: balance pass $pass, latest register [format %.3f $latest] ns against [format %.3f $target] ns, $inserted delay cells"
        global_connect
        join_strip_groups
        detailed_placement
        if {!$inserted} break
    }
}

# In the test modes the packet and audio registers take clk_core through
# their clock muxes, behind the mux and its own tree. The mux input moves to
# the clk_core tree net whose arrival leads the registers by that much, so
# that scan shift across the domains needs no hold delay. On a leaf the
# packet registers came 1.8 ns after the core's, and the hold buffers that
# mended it broke packet setup in func.
proc feed_test_clock_mux {mux_name scene} {
    set block [ord::get_db_block]
    set mux [$block findInst $mux_name]
    set input [$mux findITerm A1]
    set ::clock_subtree_latest {}
    set core_latest [subtree_latest [[[$block findInst u_pad_clk_core] findITerm p2c] getNet] $scene]
    set mux_latest [subtree_latest [[$mux findITerm X] getNet] $scene]
    set input_arrival [clock_pin_arrival $scene $mux_name/A1]
    set wanted [expr {$core_latest - ($mux_latest - $input_arrival)}]
    lassign [$input getAvgXY] found mux_x mux_y
    set best ""
    set best_cost 1e9
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_core_(trunk|h\d|tap|c|mid)_} [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {[llength [leaf_loads $net]] >= 8} continue
        set load [lindex [leaf_loads $net] 0]
        set arrival [clock_pin_arrival $scene [string map {\\[ [ \\] ]} [[$load getInst] getName]]/[[$load getMTerm] getName]]
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / 1e6}]
        # A longer branch would load the H-tree net and delay its registers.
        if {$distance > 0.6} continue
        # A millimetre of leaf wire costs about 0.3 ns at the slow corner.
        set cost [expr {abs($wanted - $arrival - 0.3 * $distance)}]
        if {$cost < $best_cost} { set best $net; set best_cost $cost }
    }
    if {$best eq ""} { error "clocks: no clk_core net for $mux_name" }
    $input disconnect
    $input connect $best
    utl::report "clocks: $mux_name/A1 on [$best getName], wanted [format %.3f $wanted] ns"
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

# The cells of a reset synchronizer (its two flops, the test bypass mux, the
# inverter of an inverted tree and its request gate) move beside the root of
# the tree that it drives, so that the synchronizer's output wire is short.
# The reset pin's wire to the synchronizer is then the long one, and it is
# bounded by the reset's max_delay and buffered by repair.
proc move_reset_sync {domain prefix} {
    set block [ord::get_db_block]
    set root [$block findInst ${prefix}_[expr {[tree_size $prefix] - 1}]]
    lassign [$root getLocation] x y
    set moved 0
    set request ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first "u_core.u_clock_reset.u_${domain}_reset_sync." $name] == 0 || $name eq "${prefix}_invert"} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
            set reset [$inst findITerm RESET_B]
            if {$reset ne "NULL" && [$reset getNet] ne "NULL"} { set request [network_driver [$reset getNet]] }
        }
    }

    # A request gate between the pin and the synchronizer moves with it. Left
    # where placement put it, beside the reset pad, the packet path's request
    # ran 1.5 mm south and back (recovery +0.03 ns at the slow corner).
    if {$request ne "" && ![string match sg13g2_IOPad* [[[$request getInst] getMaster] getName]]} {
        [$request getInst] setLocation $x $y
        [$request getInst] setPlacementStatus PLACED
        incr moved
    }
    utl::report "clocks: $moved cells of the $domain reset synchronizer beside [$root getName]"
}

# The packet path's request gate drives the core's rx synchronizer and the
# pkt_clk one at the west pads, up to 3 mm apart. Each synchronizer gets a
# gate of its own, which then moves with it. One gate beside the first
# synchronizer sent the reset pin's request 2.7 mm north and 2.9 mm back
# west (setup -1.111 ns to the pkt_clk synchronizer's bypass mux at
# sign-off). Placed between the two, the gate left the register's request a
# path of 50 repair buffers round the banks (recovery -1.480 ns).
proc split_request_gates {} {
    set block [ord::get_db_block]
    set instances {}
    set loads {}
    fanout_network [[[$block findInst u_pad_rst_n] findITerm p2c] getNet] 0 instances loads
    foreach load $loads {
        set gate [[lindex $load 0] getInst]
        if {[string match u_core.u_clock_reset.u_*_reset_sync.* [$gate getName]]} continue
        set output ""
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
        }
        if {$output eq ""} { error "clocks: request gate [$gate getName] has no output net" }
        set by_domain [dict create]
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getInst] getName]
            if {![regexp {^u_core\.u_clock_reset\.u_(\w+)_reset_sync\.} $name -> domain]} {
                error "clocks: request gate [$gate getName] drives $name, not a synchronizer"
            }
            dict lappend by_domain $domain $iterm
        }
        foreach domain [lrange [dict keys $by_domain] 1 end] {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$domain]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create $block [[$output getNet] getName]_$domain]
            [$copy findITerm [[$output getMTerm] getName]] connect $net
            foreach iterm [dict get $by_domain $domain] {
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation {*}[$gate getLocation]
            $copy setPlacementStatus PLACED
            utl::report "clocks: request gate [$gate getName] copied for the $domain synchronizer"
        }
    }
}

# Locations of the placed core cells, as places to which a cell can move.
proc core_cell_locations {} {
    set locations {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} continue
        lappend locations [$inst getLocation]
    }
    return $locations
}

# The core cell location nearest a pin.
proc nearest_location {iterm locations} {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach location $locations {
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $location
            set best_distance $distance
        }
    }
    return $best
}

# Synthesis inverts the reset pin once for every request gate. Placement had
# left that inverter 1.9 mm from the reset pad and 2.0 mm from the pkt_clk
# synchronizer's gate (rst_n to the bypass mux 8.084 ns against 8.0 ns at
# sign-off), so the inverters on the pin's net move beside the pad.
proc move_reset_pin_inverters {} {
    set block [ord::get_db_block]
    set pin [[$block findInst u_pad_rst_n] findITerm p2c]
    set location [nearest_location $pin [core_cell_locations]]
    foreach iterm [[$pin getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        utl::report "clocks: reset pin inverter [$inst getName] beside the pad"
    }
}

# The two stages of each input pin's synchronizer, and any buffer between
# the pad and the first, move to the core cell location nearest the pad's
# core pin. The unsynchronized wire stays short, and repair buffers the
# synchronized side. Placement had put the mbist_en synchronizer 2.9 mm from
# its pad on an unbuffered net (1.243 ns at the pad's output at sign-off,
# against 1.2 ns).
proc move_pin_synchronizers {} {
    set block [ord::get_db_block]
    set locations [core_cell_locations]
    foreach pad [$block getInsts] {
        if {[[$pad getMaster] getName] ne "sg13g2_IOPadIn"} continue
        set pin [$pad findITerm p2c]
        if {[$pin getNet] eq "NULL"} continue
        set instances {}
        set loads {}
        fanout_network [$pin getNet] 0 instances loads
        if {[llength $loads] != 1} continue
        set first [[lindex $loads 0 0] getInst]
        if {![string match *_sync.meta* [$first getName]]} continue
        set stage_instances {}
        set stage_loads {}
        fanout_network [[$first findITerm Q] getNet] 0 stage_instances stage_loads
        set cells [list $first {*}$instances]
        foreach stage $stage_loads {
            set inst [[lindex $stage 0] getInst]
            if {[string match *_sync.q* [$inst getName]]} { lappend cells $inst }
        }
        set best [nearest_location $pin $locations]
        foreach inst $cells {
            $inst setLocation {*}$best
            $inst setPlacementStatus PLACED
        }
        utl::report "clocks: [llength $cells] cells of the [$pad getName] synchronizer beside the pad"
    }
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
    # their synchronizers, so their output nets are cleared too, and so are
    # the nets from the registers that drive them. Synthesis maps the gates
    # to and or a21oi cells, so they are taken as every load outside the
    # synchronizers.
    foreach load $loads {
        set inst [[lindex $load 0] getInst]
        if {[string match u_core.u_clock_reset.u_*_reset_sync.* [$inst getName]]} continue
        set gate_loads {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                fanout_network [$iterm getNet] 0 instances gate_loads
                continue
            }
            if {![$iterm isInputSignal]} continue
            set driver [network_driver [$iterm getNet]]
            if {$driver ne "" && [string match sg13g2_*dfrbp* [[[$driver getInst] getMaster] getName]]} {
                fanout_network [$driver getNet] 0 instances gate_loads
            }
        }
    }
    set names [lmap inst [lsort -unique $instances] {
        expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
    }]
    if {[llength $names]} { remove_buffers {*}$names }
    utl::report "clocks: [llength $names] buffers removed from the reset pin's net and the request gates"
}

# The driver of a net, seen back through buffers and inverters.
proc network_driver {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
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
