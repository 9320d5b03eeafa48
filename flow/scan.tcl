# ============================================================================
# scan.tcl
# Scan flop swap, chain stitching and scan output muxes
# ============================================================================

set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_inputs  {pkt_data[0] pkt_data[1] pkt_data[2] pkt_data[3] pkt_data[4] pkt_data[5]}
set scan_outputs {tdm_sd[0] tdm_sd[1] tdm_sd[2] tdm_sd[3] tdm_fs sts_irq}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Every plain flop becomes its scan twin, with SCE and SCD tied low until the
# chains are stitched. The twin has two more pins, so the flop is rebuilt
# under its own name rather than swapped in place.
proc scan_swap {} {
    global scan_twin
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set low   [odb::dbNet_create $block scan_tie_low]
    set plain {}
    foreach inst [$block getInsts] {
        if {[dict exists $scan_twin [[$inst getMaster] getName]]} { lappend plain $inst }
    }
    foreach inst $plain {
        set name   [$inst getName]
        set twin   [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
        set pins   {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
        foreach pin {SCE SCD} { [$scan findITerm $pin] connect $low }
        if {$group ne "NULL"} { $group addInst $scan }
    }
    utl::report "scan: [llength $plain] flops rebuilt as their scan twins"
    return [llength $plain]
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# The first stage of a synchronizer captures a foreign signal, and a chain
# that ends on it would shift a possibly metastable bit out. A first stage is
# a flop inside a synchronizer instance whose D is not driven by a flop of the
# same instance.
proc scan_first_stage {inst} {
    set name [$inst getName]
    set scope [string range $name 0 [expr {[string last . $name] - 1}]]
    if {![regexp -nocase {sync} $scope]} { return 0 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set source_name [$source getName]
        if {[string match sg13g2_*df* [[$source getMaster] getName]] && [string first "$scope." $source_name] == 0} { return 0 }
    }
    return 1
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# The pad cell of a port and its net on the core side. The bond pad sits on
# the same port net and has no core pin.
proc pad_core_net {port direction} {
    set pin [expr {$direction eq "in" ? "p2c" : "c2p"}]
    foreach iterm [[[ord::get_db_block] findNet $port] getITerms] {
        set core_pin [[$iterm getInst] findITerm $pin]
        if {$core_pin ne "NULL"} { return [list [$iterm getInst] [$core_pin getNet]] }
    }
    error "scan: no pad on port $port"
}

# Flops in serpentine order over a number of columns, west to east.
proc scan_serpentine {flops columns} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list $inst $x $y]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set per_column [expr {max(1, int(ceil(double([llength $keyed]) / $columns)))}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $keyed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set slice [lsort -integer -index 2 $slice]
        if {$column % 2} { set slice [lreverse $slice] }
        foreach item $slice { lappend ordered [lindex $item 0] }
    }
    return $ordered
}

# Each chain starts with a share of the packet-domain flops, runs through a
# share of the core flops and ends with a share of the audio-domain flops.
# The scan inputs carry packet timing in the functional modes, so the first
# flop must be a packet flop, and every change of domain along a chain is
# then one whose crossing already has its bound. Each share is cut from a
# serpentine order, so a chain covers one area of the die, and the chains
# are balanced to within one flop.
proc scan_shares {flops count} {
    set shares {}
    set base [expr {[llength $flops] / $count}]
    set extra [expr {[llength $flops] % $count}]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$base + ($chain < $extra ? 1 : 0)}]
        lappend shares [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $shares
}

proc scan_stitch {} {
    global scan_inputs scan_outputs
    set block [ord::get_db_block]
    set chain_count [llength $scan_inputs]

    set domains {pkt_clk {} clk_core {} aud_clk {}}
    foreach inst [scan_flops] {
        set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
        set name [expr {[llength $clocks] ? [get_property [lindex $clocks 0] name] : ""}]
        if {![dict exists $domains $name]} { set name clk_core }
        dict lappend domains $name $inst
    }
    set total [llength [scan_flops]]
    set packet [scan_shares [scan_serpentine [dict get $domains pkt_clk] 1] $chain_count]
    set audio  [scan_shares [scan_serpentine [dict get $domains aud_clk] 1] $chain_count]

    # Core shares fill each chain up to its balanced length.
    set core [scan_serpentine [dict get $domains clk_core] $chain_count]
    set base [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]
    set scan_enable [lindex [pad_core_net scan_en in] 1]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$base + ($chain < $extra ? 1 : 0)}]
        set head [lindex $packet $chain]
        set tail [lindex $audio $chain]
        set middle [expr {$length - [llength $head] - [llength $tail]}]
        set members [concat $head [lrange $core $start [expr {$start + $middle - 1}]] $tail]
        incr start $middle

        # Keep a synchronizer first stage off the end of the chain.
        if {[scan_first_stage [lindex $members end]]} {
            for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
                set candidate [lindex $members $i]
                if {![scan_first_stage $candidate]} {
                    set members [lreplace $members $i $i]
                    lappend members $candidate
                    break
                }
            }
        }

        lassign [pad_core_net [lindex $scan_inputs $chain] in] pad previous
        foreach inst $members {
            [$inst findITerm SCD] disconnect
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] disconnect
            [$inst findITerm SCE] connect $scan_enable
            set previous [[$inst findITerm [scan_output_pin $inst]] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
                [$inst findITerm [scan_output_pin $inst]] connect $previous
            }
        }
        scan_output_mux [lindex $scan_outputs $chain] $previous $scan_enable $chain
        lappend chains [llength $members]
    }

    set low [$block findNet scan_tie_low]
    if {$low ne "NULL" && [llength [$low getITerms]] == 0} { odb::dbNet_destroy $low }
    utl::report "scan: chains of [join $chains { }] flops"
    return $chains
}

proc scan_output_pin {inst} {
    if {[[$inst getMaster] findMTerm Q] ne "NULL"} { return Q }
    return Q_N
}

# A mux ahead of each scan output pad picks the chain end while scan_en is
# high. The functional net keeps its other loads.
proc scan_output_mux {port chain_end scan_enable index} {
    set block [ord::get_db_block]
    lassign [pad_core_net $port out] pad functional
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_2] "scan_out_mux_$index"]
    set to_pad [odb::dbNet_create $block "scan_out_$index"]
    [$pad findITerm c2p] disconnect
    [$pad findITerm c2p] connect $to_pad
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $chain_end
    [$mux findITerm S] connect $scan_enable
    [$mux findITerm X] connect $to_pad
    lassign [$pad getLocation] x y
    $mux setLocation $x $y
}
