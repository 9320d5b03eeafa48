# ============================================================================
# modes.tcl
# Timing scenes of every mode at both corners
# ============================================================================

# Sourced after setup.tcl with its default single slow corner. The fast views
# are read here, and each mode gets a slow and a fast scene, so that repairs
# see shift and mbist hold as well as functional setup.
set mode_sdc {
    func  constraints/crowley_func.sdc
    mbist constraints/crowley_mbist.sdc
    shift constraints/crowley_shift.sdc
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/${bank_cell}_fast_1p32V_m55C.lib

set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}

# Reads every mode's constraints once the tree stands, so that port delays
# follow the built clocks, and makes the scenes.
proc read_modes {} {
    global mode_sdc corner_libraries
    set ::clock_tree_built 1
    dict for {mode sdc} $mode_sdc { read_sdc -mode $mode $sdc }
    dict for {mode sdc} $mode_sdc {
        dict for {corner libraries} $corner_libraries {
            define_scene ${mode}_$corner -mode $mode -liberty $libraries
        }
    }
    foreach mode [dict keys $mode_sdc] {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# The worst endpoints of each scene, setup and hold.
proc report_scenes {file} {
    global mode_sdc corner_libraries
    foreach mode [dict keys $mode_sdc] {
        foreach corner [dict keys $corner_libraries] {
            set handle [open $file a]
            puts $handle "\n==== scene ${mode}_$corner"
            close $handle
            report_checks -path_delay max -scenes ${mode}_$corner -format end -group_path_count 3 -digits 3 >> $file
            report_checks -path_delay min -scenes ${mode}_$corner -format end -group_path_count 3 -digits 3 >> $file
        }
    }
}
