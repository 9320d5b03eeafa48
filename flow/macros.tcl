# ============================================================================
# macros.tcl
# Bank columns, halos, channel blockages and strip regions
# ============================================================================

# ----------------------------------------------------------------------------
# Bank plan
# ----------------------------------------------------------------------------

# Rows from south to north. Each entry is a bank (kind, index, orientation)
# or a strip. MX turns the bottom-edge pins up, toward the strip above.
set column_plan {
    west {{hist 0 MX} {lane 0} {hist 4 R0} {coef 0 MX} {coef_strip} {coef 1 R0}
          {hist 1 MX} {lane 1} {hist 5 R0}}
    east {{hist 2 MX} {lane 2} {hist 6 R0} {coef 2 MX} {coef_strip} {coef 3 R0}
          {hist 3 MX} {lane 3} {hist 7 R0}}
}

proc bank_instance {kind index} {
    global bank_cell
    set unit [dict get {hist history coef coefficient} $kind]
    set pattern [unit_regexp $unit $index]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $bank_cell && [regexp $pattern [$inst getName]]} { return $inst }
    }
    error "macros: no $bank_cell instance matches $pattern"
}

proc snap_up {value pitch origin} { expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch} }

# ----------------------------------------------------------------------------
# Banks and strips
# ----------------------------------------------------------------------------

set column_x [dict create \
    west [expr {$core_x + $band + $halo}] \
    east [expr {$core_x + $band + $column_width + $channel + $halo}]]
set strips {}

dict for {column rows} $column_plan {
    set x [snap_up [dict get $column_x $column] $site_width 0.0]
    set y [expr {$core_y + $band}]
    foreach row $rows {
        lassign $row kind index orientation
        switch $kind {
            lane {
                lappend strips [list lane_$index $x $y [expr {$x + $bank_width}] [expr {$y + $lane_strip}]]
                set y [expr {$y + $lane_strip}]
            }
            coef_strip {
                lappend strips [list coef_$column $x $y [expr {$x + $bank_width}] [expr {$y + $coef_strip}]]
                set y [expr {$y + $coef_strip}]
            }
            default {
                set bottom [snap_up [expr {$y + $halo}] $row_height $core_y]
                set inst [bank_instance $kind $index]
                place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
                $inst setPlacementStatus FIRM
                set y [snap_up [expr {$bottom + $bank_height + $halo}] $row_height $core_y]
                # Halo keep-out
                create_blockage -region [list [expr {$x - $halo}] [expr {$bottom - $halo}] \
                    [expr {$x + $bank_width + $halo}] [expr {$bottom + $bank_height + $halo}]]
            }
        }
    }
}

# Rows stop at the halos, so the Metal1 rails stay clear of the banks.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# The channel between the columns is open only where a strip meets it. Beside
# the banks it gets soft blockages, so that the placer keeps logic out of its
# mouths and leaves them to buffers and the bank buses.
set channel_left  [expr {[dict get $column_x west] + $bank_width + $halo}]
set channel_right [expr {[dict get $column_x east] - $halo}]
set open_rows [lsort -unique -real [concat [expr {$core_y + $band}] \
    {*}[lmap strip $strips { list [lindex $strip 2] [lindex $strip 4] }] \
    [expr {$core_y + $band + $column_height}]]]
foreach {bottom top} $open_rows {
    if {$top - $bottom < $row_height} continue
    create_blockage -soft -region [list $channel_left $bottom $channel_right $top]
}

# ----------------------------------------------------------------------------
# Strip regions
# ----------------------------------------------------------------------------

# Each lane stays between its two history banks together with their pin
# registers and the depacketizer's write queues of those two banks. Left
# free, the 1,248 queue registers spread over the die, their nets were the
# most frequent in the crowded gcells of the channels beside the bank
# columns, and global routing left 1,000 to 2,600 gcell edges short; with
# the queues in the strips 2 edges stayed short. The coefficient row
# holds the generator and the coefficient bank registers across both
# columns and the channel.
proc strip_group {name boxes patterns} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} continue
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[regexp $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    utl::report "floorplan: region $name holds $count cells"
}

foreach strip $strips {
    lassign $strip name x1 y1 x2 y2
    if {[regexp {^lane_(\d)$} $name -> lane]} {
        strip_group $name [list [list $x1 $y1 $x2 $y2]] [list [unit_regexp lane $lane] \
            [unit_regexp history $lane] [unit_regexp history [expr {$lane + 4}]] \
            [format {^u_core\.u_depacketizer\.g_queue\\?\[%d\\?\]\.} $lane] \
            [format {^u_core\.u_depacketizer\.g_queue\\?\[%d\\?\]\.} [expr {$lane + 4}]]]
    }
}
set west_coef [lrange [lsearch -inline -index 0 $strips coef_west] 1 end]
set east_coef [lrange [lsearch -inline -index 0 $strips coef_east] 1 end]
strip_group coef [list [list [lindex $west_coef 0] [lindex $west_coef 1] [lindex $east_coef 2] [lindex $east_coef 3]]] \
    [list [unit_regexp generator] [unit_regexp coefficient]]

# ----------------------------------------------------------------------------
# Logic cones of the strips
# ----------------------------------------------------------------------------

# Flat synthesis names only the registers, so the groups above hold no logic.
# The multipliers of a lane then spread into the band beyond its history bank,
# and every net between them crossed the bank. Each group therefore takes the
# logic that feeds its registers alone, traced back to the first register,
# bank, pad or constant. Logic that feeds several groups stays free.
proc stops_cone {inst} {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isSequential]} { return 1 }
    string match sg13g2_tie* [$master getName]
}

proc claim_cones {} {
    set block [ord::get_db_block]
    set skipped_pins {CLK RESET_B SET_B SCD SCE}
    set owners [dict create]
    foreach group [$block getGroups] {
        set group_name [$group getName]
        set stack {}
        foreach inst [$group getInsts] { lappend stack $inst }
        set seen [dict create]
        while {[llength $stack]} {
            set inst [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] in $skipped_pins} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [$driver getInst]
                if {[stops_cone $source] || [dict exists $seen [$source getName]]} continue
                dict set seen [$source getName] 1
                dict lappend owners [$source getName] $group_name
                lappend stack $source
            }
        }
    }
    set claimed [dict create]
    dict for {inst_name groups} $owners {
        if {[llength [lsort -unique $groups]] != 1} continue
        set inst [$block findInst $inst_name]
        if {[$inst getGroup] ne "NULL"} continue
        [$block findGroup [lindex $groups 0]] addInst $inst
        dict incr claimed [lindex $groups 0]
    }
    dict for {group_name count} $claimed { utl::report "floorplan: region $group_name takes $count logic cells" }
}

claim_cones
