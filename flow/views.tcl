# ============================================================================
# views.tcl
# Hand-off views of the final die
# ============================================================================

# Liberty is read per corner below, so the setup reads none.
set corners {}
source flow/setup.tcl

set views  $build/views
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "die"}]
file mkdir $views

# The technology LEF's via resistances are kept here and put back before
# extraction, in case a stage stored others in the database.
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cut_resistance [$layer getName] [$layer getResistance]
    }
}

read_db $build/final/crowley.odb

# ----------------------------------------------------------------------------
# Abstract, netlists and parasitics
# ----------------------------------------------------------------------------

if {$corner eq "die"} {
    write_abstract_lef -bloat_occupied_layers $views/crowley.lef

    # Pad list, with each bond pad's centre
    set block [ord::get_db_block]
    set microns [$block getDefUnits]
    set rows {}
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![string match sg13g2_IOPad* $cell]} continue
        set bond [$block findInst IO_BOND_[$inst getName]]
        set net [[[$bond findITerm pad] getNet] getName]
        set box [$bond getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
        lappend rows [list $net $cell [$inst getName] $x $y]
    }
    set handle [open $views/crowley_pads.txt w]
    puts $handle [format "%-16s %-20s %-22s %9s %9s" net cell instance x_um y_um]
    foreach row [lsort -index 0 -dictionary $rows] {
        puts $handle [format "%-16s %-20s %-22s %9.1f %9.1f" {*}$row]
    }
    close $handle

    write_verilog $views/crowley.v
    write_verilog -include_pwr_gnd $views/crowley_pg.v

    foreach layer [[ord::get_db_tech] getLayers] {
        set name [$layer getName]
        if {[dict exists $cut_resistance $name]} {
            $layer setResistance [dict get $cut_resistance $name]
        }
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -coupling_threshold 0.1
    write_spef $views/crowley_typ.spef
    exit
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set view_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $view_libraries $corner] cells pads banks
set libraries [list \
    $kit/sg13g2_stdcell/lib/$cells.lib \
    $kit/sg13g2_io/lib/$pads.lib \
    $kit/sg13g2_sram/lib/${bank_cell}_$banks.lib]
foreach library $libraries { read_liberty $library }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The parasitics are read after the constraints, because a board load set
# after them is timed without them until they are read again.
set modes {func mbist shift}
foreach mode $modes { read_sdc -mode $mode constraints/crowley_$mode.sdc }
read_spef -name $corner $views/crowley_$corner.spef
foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $corner
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Timing models, delays and constraints
# ----------------------------------------------------------------------------

foreach mode $modes {
    write_timing_model -scene ${mode}_$corner -library_name crowley_${mode}_$corner \
        -cell_name crowley $views/crowley_${mode}_$corner.lib
}

write_sdf -scene func_$corner -divider . -compute_unused_arcs $views/crowley_$corner.sdf

# The constraints are the same at every corner, so only one session writes them.
if {$corner eq "typ"} {
    foreach mode $modes { write_sdc -mode $mode $views/crowley_$mode.sdc }
}
