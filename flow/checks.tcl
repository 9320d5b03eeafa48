# ============================================================================
# checks.tcl
# Legality and supply checks of the placed design
# ============================================================================

source flow/setup.tcl

read_db $build/place/crowley.odb
set block [ord::get_db_block]
set faults 0

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

check_placement -verbose -report_file_name $build/place/placement_faults.txt

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_cell} continue
    lappend banks $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        puts "FAULT macro $name is not fixed"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAULT macro $name lies outside the core"
        incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "FAULT macro $name is off the manufacturing grid"
        incr faults
    }
}
if {[llength $banks] != 12} {
    puts "FAULT [llength $banks] banks placed, 12 expected"
    incr faults
}
for {set i 0} {$i < [llength $banks]} {incr i} {
    set a [[lindex $banks $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $banks]} {incr j} {
        set b [[lindex $banks $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "FAULT macros [[lindex $banks $i] getName] and [[lindex $banks $j] getName] overlap"
            incr faults
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of a cell or macro must sit on its net.
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        set type [$mterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        if {[$term getNet] eq "NULL"} {
            puts "FAULT supply pin [$inst getName]/[$mterm getName] is unconnected"
            incr faults
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/place/grid_$net.rpt
}

if {$faults} {
    error "$faults placement, macro or supply faults"
}
puts "placement, macros and supplies: no fault"
