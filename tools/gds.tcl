# ============================================================================
# gds.tcl
# Layout stream with the kit's cells and seal ring
# ============================================================================

# The router takes no arguments after its script, so the files come in the
# environment.
set odb_file  $::env(STREAM_ODB)
set seal_file $::env(STREAM_SEAL)
set gds_file  $::env(STREAM_GDS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
read_db $odb_file

write_gds -tech $platform/sg13g2.lyt \
    -cells [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $kit/sg13g2_io/gds/sg13g2_io.gds \
                 $platform/gds/bondpad_70x70.gds \
                 $kit/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds] \
    -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    -seal $seal_file \
    $gds_file
