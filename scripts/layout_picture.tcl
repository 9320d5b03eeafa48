# ============================================================================
# layout_picture.tcl
# PNG of a routed layout for the records
# ============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit
# with DEF and PNG in the environment.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.5}]
save_image -resolution $resolution $::env(PNG)
