# LIMITS
# The specification's Vt mix on the routed design, in percent of cells
set slvt_max 35
set rvt_min 30

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VT_ODB)

# COUNT
# Taps, fill, decap and every other physical-only master are left out, and
# so are the macros.
set physical_only [dict create]
foreach name [find_physical_only_masters] {
    dict set physical_only $name 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set flavours {RVT LVT SLVT}
set suffixes [dict create R RVT L LVT SL SLVT]
set counts [dict create RVT 0 LVT 0 SLVT 0]
set areas [dict create RVT 0.0 LVT 0.0 SLVT 0.0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [dict exists $physical_only $name]} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || ![dict exists $suffixes $suffix]} {
        lappend unknown "[$inst getName] ($name)"
        continue
    }
    set flavour [dict get $suffixes $suffix]
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# REPORT
set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} {
    error "no standard cells in $::env(VT_ODB)"
}
puts [format "%-6s %8s %7s %10s %7s" flavour cells share area_um2 share]
foreach flavour $flavours {
    puts [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}] \
        [dict get $areas $flavour] [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}
puts [format "%-6s %8d %7s %10.1f" total $total "" $total_area]

# VERDICT
set failures {}
if {[llength $unknown]} {
    lappend failures "[llength $unknown] cells of no known flavour: [lrange $unknown 0 4]"
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
set rvt_share [expr {100.0 * [dict get $counts RVT] / $total}]
if {$slvt_share > $slvt_max} {
    lappend failures [format "SLVT %.1f%% of cells, above %d%%" $slvt_share $slvt_max]
}
if {$rvt_share < $rvt_min} {
    lappend failures [format "RVT %.1f%% of cells, below %d%%" $rvt_share $rvt_min]
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    error "Vt mix fails"
}
puts [format "VT MIX PASS: SLVT %.1f%% (at most %d%%), RVT %.1f%% (at least %d%%)" $slvt_share $slvt_max $rvt_share $rvt_min]
