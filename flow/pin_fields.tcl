# ============================================================================
# pin_fields.tcl
# Bank input drivers kept in the strip facing the pins
# ============================================================================

# ----------------------------------------------------------------------------
# Pin fields
# ----------------------------------------------------------------------------

# For each bank, the strip that its input pins face: the bank, the strip's
# group and its region box.
proc bank_pin_fields {} {
    set block [ord::get_db_block]
    set fields {}
    foreach bank [$block getInsts] {
        if {[[$bank getMaster] getName] ne $::bank_cell} continue
        set box [$bank getBBox]
        set ys {}
        foreach iterm [$bank getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] ok x y
            lappend ys $y
        }
        set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set below [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach region [$block getRegions] {
            foreach strip [$region getBoundaries] {
                if {[$strip xMax] <= [$box xMin] || [$strip xMin] >= [$box xMax]} continue
                set gap [expr {$below ? [$box yMin] - [$strip yMax] : [$strip yMin] - [$box yMax]}]
                if {$gap < 0} continue
                if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $region $strip] }
            }
        }
        if {$best eq ""} { error "pin fields: no strip faces the pins of [$bank getName]" }
        lassign $best gap region strip
        set group [$block findGroup [$region getName]]
        lappend fields [list $bank $group [list [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]]]
    }
    return $fields
}

proc inside {inst rectangle} {
    lassign $rectangle x1 y1 x2 y2
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Buffers, inverters and delay cells from a bank input back to the cell that
# feeds them, nearest first, and that cell (NULL for a port).
proc input_chain {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list $cells NULL] }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list $cells $inst] }
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return [list $cells NULL] }
    }
}

# Every load of the cell's output is on the bank, a diode, in the group or
# among the cells to move.
proc loads_stay {inst bank group moving} {
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {$other eq $bank || [$other getGroup] eq $group} continue
            if {[[$other getMaster] getName] eq "sg13g2_antennanp"} continue
            if {[dict exists $moving [$other getName]]} continue
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Astray drivers
# ----------------------------------------------------------------------------

# A bank input pin lies in the halo, outside its strip, so a repair that
# adds a buffer or delay cell at the pin gets a cell of no group there. The
# repair's own legalization then puts it on the nearest free row outside
# every fence, which is beyond the bank, and the net crosses the bank twice:
# on release 1.2 every bank input over the slew limit had its driver 217 to
# 641 um from the pin that way. Each buffer, inverter and delay cell between
# a bank input and a source in the facing strip that lies outside that strip
# joins the strip's group and is moved toward the pin: the cell that drives
# the pin to within 50 um of it, the others halfway. Drivers set halfway on
# a first trial left seven pins over the limit, weak delay cells with up to
# 230 um of wire to the pin. The caller legalizes.
proc return_pin_drivers {} {
    set block [ord::get_db_block]
    set reach [expr {50.0 * [$block getDbUnitsPerMicron]}]
    set moved 0
    foreach field [bank_pin_fields] {
        lassign $field bank group strip
        set moving [dict create]
        foreach iterm [$bank getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
            lassign [input_chain $iterm] cells source
            if {$source eq "NULL" || ![inside $source $strip]} continue
            lassign [$iterm getAvgXY] ok pin_x pin_y
            lassign [$source getLocation] source_x source_y
            set span [expr {abs($source_x - $pin_x) + abs($source_y - $pin_y)}]
            set first [expr {$span > 0 ? min(0.5, $reach / $span) : 0}]
            foreach inst $cells {
                set share [expr {$inst eq [lindex $cells 0] ? $first : 0.5}]
                if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} continue
                if {[inside $inst $strip]} continue
                dict lappend moving [$inst getName] [list [expr {$pin_x + ($source_x - $pin_x) * $share}] \
                    [expr {$pin_y + ($source_y - $pin_y) * $share}]]
            }
        }
        set changed 1
        while {$changed} {
            set changed 0
            dict for {name xs} $moving {
                if {![loads_stay [$block findInst $name] $bank $group $moving]} {
                    dict unset moving $name
                    set changed 1
                }
            }
        }
        lassign $strip x1 y1 x2 y2
        dict for {name targets} $moving {
            set inst [$block findInst $name]
            set width  [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            lassign [lindex $targets 0] x y
            set x [expr {max($x1, min(round($x) - $width / 2, $x2 - $width))}]
            set y [expr {max($y1, min(round($y) - $height / 2, $y2 - $height))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $group addInst $inst
            incr moved
        }
    }
    utl::report "pin fields: $moved bank input drivers moved back into the strips"
    return $moved
}

# ----------------------------------------------------------------------------
# Logic cones of the bank inputs
# ----------------------------------------------------------------------------

# The floorplan's strip groups take the logic that feeds their registers,
# and not the logic that feeds a bank input alone, such as the BIST data
# gates. Placed free, those sat beyond their bank, outside the fenced strip
# that faces its pins. Each strip takes the ungrouped logic that feeds only
# the banks facing it, its own cells and that logic, traced back to the
# first register, bank, pad or constant.
proc claim_bank_cones {} {
    set block [ord::get_db_block]
    set owners [dict create]
    set facing [dict create]
    foreach field [bank_pin_fields] {
        lassign $field bank group strip
        dict set facing [$bank getName] $group
        set stack {}
        foreach iterm [$bank getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
            lappend stack [$iterm getNet]
        }
        set seen [dict create]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {![$master isCore] || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
            if {[string match sg13g2_tie* [$master getName]]} continue
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            dict lappend owners [$inst getName] [$group getName]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
    set claims [dict create]
    dict for {name groups} $owners {
        if {[llength [lsort -unique $groups]] == 1} { dict set claims $name [lindex $groups 0] }
    }

    # A cell stays free if it also feeds anything outside its strip.
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name group_name} $claims {
            set keep 1
            foreach out [[$block findInst $name] getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                foreach load [[$out getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set other [$load getInst]
                    set other_group [$other getGroup]
                    if {$other_group ne "NULL" && [$other_group getName] eq $group_name} continue
                    if {[dict exists $facing [$other getName]] && [[dict get $facing [$other getName]] getName] eq $group_name} continue
                    if {[dict exists $claims [$other getName]] && [dict get $claims [$other getName]] eq $group_name} continue
                    set keep 0
                }
            }
            if {!$keep} {
                dict unset claims $name
                set changed 1
            }
        }
    }
    set counts [dict create]
    dict for {name group_name} $claims {
        [$block findGroup $group_name] addInst [$block findInst $name]
        dict incr counts $group_name
    }
    dict for {group_name count} $counts { utl::report "pin fields: region $group_name takes $count cells of bank input logic" }
    return [dict size $claims]
}
