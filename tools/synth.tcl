# ============================================================================
# synth.tcl
# Flat synthesis of crowley at the slow corner
# ============================================================================

lassign $argv file_list sdc_file out_dir
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $threads
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef -tech $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/sg13g2_io.lef
read_lef $lef_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# The standard cells come first because the first file sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Pads are instantiated by the RTL only. The gates and the second flop
# strength are barred by the platform and may stand only where instantiated.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set includes {}
set base [file dirname [file normalize $file_list]]
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        if {![file exists $dir]} { set dir [file join $base $dir] }
        lappend includes -I $dir
        continue
    }
    if {[file exists $line]} { lappend sources $line } else { lappend sources [file join $base $line] }
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_slang -top crowley {*}$includes {*}$sources
link_design crowley

read_sdc -read_dir [file dirname $sdc_file] $sdc_file

# Scan enable reads nothing until the chains are stitched, so its pad would go.
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
synthesize -effort medium
write_netlist -flat $out_dir/crowley.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_wns > $out_dir/synth_timing.rpt
report_tns >> $out_dir/synth_timing.rpt
report_checks -path_count 5 >> $out_dir/synth_timing.rpt

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

set counts [dict create total 0 buffers 0 ties 0 pads 0 macros 0 registers 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    switch -regexp -- $master {
        {^sg13g2_(buf|dlygate)}   { dict incr counts buffers }
        {^sg13g2_tie}             { dict incr counts ties }
        {^sg13g2_IOPad}           { dict incr counts pads }
        {^RM_IHPSG13}             { dict incr counts macros }
        {^sg13g2_s?df}            { dict incr counts registers }
    }
}
set report [open $out_dir/cell_count.txt w]
puts $report [format "%-28s %8d" "cells, buffers and ties aside" [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]]
dict for {kind number} $counts { puts $report [format "%-28s %8d" $kind $number] }
close $report
