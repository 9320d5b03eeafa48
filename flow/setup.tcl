# ============================================================================
# setup.tcl
# Libraries, corners and paths shared by every stage
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build     [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set bank_cell RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $threads

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/$bank_cell.lef

# A stage that repairs hold sets corners to {slow fast} before sourcing this.
if {![info exists corners]} { set corners {slow} }
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    lassign [dict get $corner_views $corner] cells pads banks
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $kit/sg13g2_stdcell/lib/$cells.lib
    read_liberty {*}$scope $kit/sg13g2_io/lib/$pads.lib
    read_liberty {*}$scope $kit/sg13g2_sram/lib/${bank_cell}_$banks.lib
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set hold_cell      sg13g2_dlygate4sd3_1
set site           CoreSite
set row_height     3.78
set site_width     0.48

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Flat instance names of the floorplan's units, as regular expressions. The
# number of a lane or bank takes the place of %d. The database keeps the
# backslash that escapes a bracket in a flat name.
set unit_pattern {
    lane        {^u_core\.g_lane\\?\[%d\\?\]\.}
    history     {^u_core\.g_history\\?\[%d\\?\]\.}
    coefficient {^u_core\.g_coefficient\\?\[%d\\?\]\.}
    generator   {^u_core\.u_coef_generator\.}
    estimator   {^u_core\.u_rate_estimator\.}
}

proc unit_regexp {unit {index ""}} {
    set pattern [dict get $::unit_pattern $unit]
    if {$index eq ""} { return [string map {%d {\d+}} $pattern] }
    format $pattern $index
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers Metal2-TopMetal2
set clock_layers  Metal2-TopMetal2

# Estimates with the platform's values read less signal wire capacitance
# than extraction of the same routed nets of route4: 1.54 times less from
# the placement (586 nets, 1.48 on nets over 150 fF) and 1.32 times less
# from the global routes (657 nets). Repair then chose buffers too weak for
# the routed wires, so the capacitance is raised by these factors. Wire
# resistance was not compared and stays.
set placement_capacitance_scale 1.5
set routing_capacitance_scale   1.3

proc load_parasitics {} {
    global platform placement_capacitance_scale routing_capacitance_scale
    source $platform/setRC.tcl
    foreach {layer resistance capacitance} {
        Metal2 2.53519E-03 1.69121E-04
        Metal3 1.54329E-03 1.82832E-04
        Metal4 6.31424E-04 1.66454E-04
        Metal5 6.84051E-04 8.57431E-05
    } {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $routing_capacitance_scale}]
    }
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $placement_capacitance_scale}]

    # The platform's file gives the vias a tenth of the technology LEF's
    # resistance, which extraction then takes as well. Sign-off extracts
    # with the LEF's values, so they are set back.
    foreach {via resistance} {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3} {
        set_layer_rc -via $via -resistance $resistance
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
