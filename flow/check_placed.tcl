source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# The constraints as the flow reads them. Sign-off's early run judges each
# mode as it reads them.
read_sdc $::env(FUNC_SDC_FILE)

set failures {}

# CONSTRAINTS
if {![check_setup -verbose]} {
    lappend failures "check_setup reports unconstrained or unclocked logic"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 10} {
    lappend failures "found [llength $macros] macros, expected 10"
}

# Standard cells against rows, sites and the macros.
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    lappend failures "check_placement reports $violations violations"
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$term getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# VERDICT
if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL: $failure"
    }
    error "[llength $failures] placed-design checks failed"
}
puts "PASS: constraints, macros and supplies of the placed design"
