set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]

set zone_names {input banks transform accumulate}
set zone_fractions $::env(FLOORPLAN_ZONES)
set zone_scale [lindex $zone_fractions end]
set zone_edges {}
foreach fraction $zone_fractions {
    lappend zone_edges [expr {$core_left + $core_width * $fraction / double($zone_scale)}]
}

proc zone_of {x edges} {
    for {set zone 0} {$zone < [llength $edges] - 2} {incr zone} {
        if {$x < [lindex $edges $zone+1]} {
            return $zone
        }
    }
    return $zone
}

# FREE AREA
set free_area [lrepeat [llength $zone_names] 0.0]
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {[$box xMin] / $dbu}]
    set right [expr {[$box xMax] / $dbu}]
    set height [expr {[$box dy] / $dbu}]
    for {set zone 0} {$zone < [llength $zone_names]} {incr zone} {
        set overlap [expr {min($right, [lindex $zone_edges $zone+1]) - max($left, [lindex $zone_edges $zone])}]
        if {$overlap > 0} {
            lset free_area $zone [expr {[lindex $free_area $zone] + $overlap * $height}]
        }
    }
}

# CELL AREA
# By the centre of each cell, taps left out.
set cell_area [lrepeat [llength $zone_names] 0.0]
set cell_count [lrepeat [llength $zone_names] 0]
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set zone [zone_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $zone_edges]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    lset cell_area $zone [expr {[lindex $cell_area $zone] + $area}]
    lset cell_count $zone [expr {[lindex $cell_count $zone] + 1}]

    set name [$inst getName]
    if {![regexp {^([^./]+)[./]} $name -> unit]} {
        set unit "(top)"
    }
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit [lrepeat [llength $zone_names] 0.0]
    }
    set areas [dict get $unit_area $unit]
    lset areas $zone [expr {[lindex $areas $zone] + $area}]
    dict set unit_area $unit $areas
}

# REPORT
set report [open $::env(REPORTS_DIR)/3_3_zone_density.rpt w]
puts $report "Zone density at global placement"
puts $report ""
puts $report [format "%-11s %7s %7s %7s %9s %9s %8s" zone x_from x_to cells cell_um2 free_um2 density]
for {set zone 0} {$zone < [llength $zone_names]} {incr zone} {
    set free [lindex $free_area $zone]
    puts $report [format "%-11s %7.1f %7.1f %7d %9.1f %9.1f %7.1f%%" \
        [lindex $zone_names $zone] [lindex $zone_edges $zone] [lindex $zone_edges $zone+1] \
        [lindex $cell_count $zone] [lindex $cell_area $zone] $free \
        [expr {$free > 0 ? 100.0 * [lindex $cell_area $zone] / $free : 0.0}]]
}
set total_cells [tcl::mathop::+ {*}$cell_area]
set total_free [tcl::mathop::+ {*}$free_area]
puts $report [format "%-11s %7s %7s %7d %9.1f %9.1f %7.1f%%" block "" "" \
    [tcl::mathop::+ {*}$cell_count] $total_cells $total_free [expr {100.0 * $total_cells / $total_free}]]

puts $report ""
puts $report "Cell area by unit and zone (um2)"
puts $report ""
puts $report [format "%-20s %9s %9s %9s %9s %9s" unit {*}$zone_names total]
foreach unit [lsort [dict keys $unit_area]] {
    set areas [dict get $unit_area $unit]
    puts $report [format "%-20s %9.1f %9.1f %9.1f %9.1f %9.1f" $unit {*}$areas [tcl::mathop::+ {*}$areas]]
}
close $report
