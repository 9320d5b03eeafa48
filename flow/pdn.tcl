# ============================================================================
# pdn.tcl
# Core ring, pad feeds, straps and bank grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# Ring in the space between pads and core. TopMetal2 carries the north and
# south sides, TopMetal1 the east and west sides. The two rings are 5 um
# apart: the kit asks 5 um between TopMetal2 lines where one is wider than
# 5 um and they run side by side for more than 50 um (TM2.bR, a recommended
# rule), and the 12 um rings run beside each other along the whole core.
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {12.0 12.0} -spacings {5.0 5.0} \
    -core_offsets {8.0}

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# TopMetal1 runs north to south toward the four supply pairs on the north and
# south edges, and is the wider strap because of its higher sheet resistance.
# Each crossing with a Metal1 rail drops a via stack through Metal2 to
# Metal5, so denser TopMetal1 straps cost routing: 12 um at a 60 um pitch
# left global routing 27,000 gcell edges short, and 4 um at 45 um nearly
# doubled the overflow of these 8 um at 90 um. The estimated worst drop at
# the slow corner with every cell at 30% activity on the placed design was
# 1.99% on VDD and 1.64% on VSS.
set strap_pitch  90.0
set strap_offset 20.0
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring

# Extra straps go in the middle of a gap of the base pattern, which pdngen
# starts with VSS. At a fixed offset from a strip, an extra strap could come
# closer to a base strap of the other net than the layer's spacing, and
# pdngen then dropped it without a message: lanes 1 and 3 and the channel
# lost their extra VDD strap that way.
proc gap_offset {index} {
    global strap_pitch strap_offset
    expr {$strap_offset + $strap_pitch / 4.0 + $index * $strap_pitch / 2.0}
}

proc extra_strap {layer width net offset} {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch 1000.0 -offset $offset \
        -number_of_straps 1 -nets $net -extend_to_core_ring
}

# The lane strips lie far from the east and west pads, so each row of lanes
# gets an extra TopMetal2 pair in the two gaps either side of its middle.
set lane_rows {}
foreach strip $strips {
    lassign $strip name x1 y1 x2 y2
    if {[string match lane_* $name]} { lappend lane_rows [expr {($y1 + $y2) / 2 - $core_y}] }
}
foreach middle [lsort -unique -real $lane_rows] {
    set index [expr {int(floor(($middle - 3.0 - [gap_offset 0]) / ($strap_pitch / 2.0)))}]
    extra_strap TopMetal2 6.0 VDD [gap_offset $index]
    extra_strap TopMetal2 6.0 VSS [gap_offset [expr {$index + 1}]]
}

# The channel between the bank columns holds the coefficient logic at mid
# height and the clock buffers at both ends of it, the densest current of
# the core. Its rows end at the bank halos, so their rails reach only the
# straps that cross the channel. Each net gets one extra TopMetal1 strap,
# in the gap farthest from its own straps there.
set channel_low    [expr {$channel_left - $core_x}]
set channel_high   [expr {$channel_right - $core_x}]
set channel_middle [expr {($channel_low + $channel_high) / 2}]
set width 8.0
foreach net {VSS VDD} first [list $strap_offset [expr {$strap_offset + $strap_pitch / 2.0}]] {
    set own {}
    for {set x $first} {$x < $channel_high} {set x [expr {$x + $strap_pitch}]} {
        if {$x + $width > $channel_low} { lappend own [expr {$x + $width / 2}] }
    }
    set best {}
    for {set index 0} {[gap_offset $index] + $width <= $channel_high} {incr index} {
        set offset [gap_offset $index]
        if {$offset < $channel_low} continue
        set centre [expr {$offset + $width / 2}]
        set clearance [tcl::mathfunc::min {*}[lmap x $own { expr {abs($x - $centre)} }]]
        lappend best [list $offset $clearance [expr {abs($centre - $channel_middle)}]]
    }
    set best [lsort -real -index 2 $best]
    set best [lsort -real -decreasing -index 1 $best]
    extra_strap TopMetal1 $width $net [lindex $best 0 0]
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Bank grids
# ----------------------------------------------------------------------------

# The banks' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# straps cross them and rise to the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells $bank_cell -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Pad feeds
# ----------------------------------------------------------------------------

# Every pad cell carries the core rails, so the stock pad connection straps
# all 64 of them. Feeds are drawn here in front of the twelve core supply
# pads alone. A VSS feed, and a VDD feed on the east and west edges, crosses
# both rings on the layer that runs away from its edge (TopMetal1 north and
# south, TopMetal2 east and west), and the grid below puts vias where it
# meets its own net. In the pad, VSS is the inner
# TopMetal1 rail and VDD a TopMetal2 pin behind it, so a feed on the other
# layer starts from a patch over the pin that ends just outside the pad. The
# pad's VDD rail on TopMetal1 lies behind the VSS rail: a feed from it shorts
# VDD to VSS, which the router's check found after one trial.
proc pad_side {inst} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west  [expr {$cx - [$die xMin]}] east  [expr {[$die xMax] - $cx}] \
        south [expr {$cy - [$die yMin]}] north [expr {[$die yMax] - $cy}]]
    lindex [lsort -real -stride 2 -index 1 $distances] 0
}

# A box in pad terms, depth from the pad's outer edge and offset along it,
# drawn in microns on the die.
proc pad_box {swire layer pad side depths offsets} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$pad getBBox]
    lassign [lmap value $depths { expr {round($value * $dbu)} }] near far
    lassign [lmap value $offsets { expr {round($value * $dbu)} }] low high
    switch $side {
        north { set rect [list [expr {[$box xMin] + $low}] [expr {[$box yMax] - $far}] [expr {[$box xMin] + $high}] [expr {[$box yMax] - $near}]] }
        south { set rect [list [expr {[$box xMin] + $low}] [expr {[$box yMin] + $near}] [expr {[$box xMin] + $high}] [expr {[$box yMin] + $far}]] }
        west  { set rect [list [expr {[$box xMin] + $near}] [expr {[$box yMin] + $low}] [expr {[$box xMin] + $far}] [expr {[$box yMin] + $high}]] }
        east  { set rect [list [expr {[$box xMax] - $far}] [expr {[$box yMin] + $low}] [expr {[$box xMax] - $near}] [expr {[$box yMin] + $high}]] }
    }
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$rect STRIPE
}

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set supply {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
set pins   {VDD {TopMetal2 141.5} VSS {TopMetal1 160.0}}
set feeds  0
set ring_feeds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $supply $master]} continue
    set net  [dict get $supply $master]
    set side [pad_side $inst]
    set box  [$inst getBBox]
    incr feeds

    # VDD has the outer ring, which is TopMetal2 on the north and south
    # edges, as is the pin of its pads. Those feeds are drawn after pdngen.
    if {$net eq "VDD" && $side in {north south}} {
        lappend ring_feeds $inst $side
        continue
    }
    set feed_layer [expr {$side in {north south} ? "TopMetal1" : "TopMetal2"}]
    lassign [dict get $pins $net] pin_layer pin_depth

    # Feeds stop 4 um short of the core edge, past both rings.
    switch $side {
        north { set gap [expr {[$box yMax] - [$core yMax]}] }
        south { set gap [expr {[$core yMin] - [$box yMin]}] }
        west  { set gap [expr {[$core xMin] - [$box xMin]}] }
        east  { set gap [expr {[$box xMax] - [$core xMax]}] }
    }
    set reach [expr {$gap / double($dbu) - 4.0}]

    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach offsets {{8.0 33.0} {47.0 72.0}} {
        if {$pin_layer eq $feed_layer} {
            pad_box $swire $feed_layer $inst $side [list $pin_depth $reach] $offsets
        } else {
            pad_box $swire $pin_layer  $inst $side [list $pin_depth 186.0] $offsets
            pad_box $swire $feed_layer $inst $side [list 180.0 $reach] $offsets
        }
    }
}

define_pdn_grid -name feeds -existing
add_pdn_connect -grid feeds -layers {TopMetal1 TopMetal2}

pdngen

# North and south VDD feeds run on TopMetal2 from the pad pin into the
# outer ring, drawn after pdngen so that it cannot cut the ring around them.
# As TopMetal1 feeds from a patch over the pin they came 1.6 um from the
# north ring, pdngen cut the ring around both north pads, and those pads fed
# nothing. They also trimmed the core straps in front of the pads.
set vdd_rings {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getWireShapeType] eq "RING" \
                && [[$shape getTechLayer] getName] eq "TopMetal2"} { lappend vdd_rings $shape }
    }
}
foreach {inst side} $ring_feeds {
    set box  [$inst getBBox]
    set ring ""
    foreach shape $vdd_rings {
        if {$side eq "north" && [$shape yMin] > [$core yMax]} { set ring $shape }
        if {$side eq "south" && [$shape yMax] < [$core yMin]} { set ring $shape }
    }
    if {$ring eq ""} { error "pdn: no VDD ring on the $side side" }
    set depth [expr {($side eq "north" ? [$box yMax] - [$ring yMin] : [$ring yMax] - [$box yMin]) / double($dbu)}]
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    foreach offsets {{8.0 33.0} {47.0 72.0}} {
        pad_box $swire TopMetal2 $inst $side [list [lindex [dict get $pins VDD] 1] $depth] $offsets
    }
}
utl::report "pdn: feeds drawn for $feeds core supply pads"
