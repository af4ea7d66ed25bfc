source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "one corner a session, CORNERS is '$corner'"
}
read_db $::env(MEASURE_ODB)
source $::env(LAYER_PARASITICS_FILE)

# CONSTRAINTS
# Sign-off's func mode of the grade. A routed database is read with its
# tree and extracted wires, a placed one (MEASURE_SPEF=placed) with ideal
# clocks and placement estimates, and one after the tree (MEASURE_SPEF=cts)
# with its tree on placement estimates.
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(TIMING_VIEW)
if {$::env(MEASURE_SPEF) eq "placed"} {
    estimate_parasitics -placement
    source $::env(MEASURE_SDC)
} elseif {$::env(MEASURE_SPEF) eq "cts"} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    source $::env(MEASURE_SDC)
    set_propagated_clock [all_clocks]
} else {
    if {![file readable $::env(MEASURE_SPEF)]} {
        error "no SPEF at $::env(MEASURE_SPEF)"
    }
    read_spef $::env(MEASURE_SPEF)
    set ::clock_tree_built 1
    source $::env(MEASURE_SDC)
    set_propagated_clock [all_clocks]
}

set clk_period [get_property [get_clocks clk] period]
puts [format "MEASURE period of clk %.1f ps, corner %s" $clk_period $corner]
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1

# ENDPOINT CLASSES
# One path an endpoint, every endpoint below zero slack. A point of a path
# is named by its kind: a port, a macro pin (by master), or a register or
# clock gate (by unit, the first part of the flat name).
set block [ord::get_db_block]

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^([^/.]+)[/.]} $name -> unit]} {
        return $unit
    }
    return top
}

proc point_kind {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return port
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[regexp {^fake} $master]} {
        return "macro $master"
    }
    return [unit_of [get_full_name $inst]]
}

# MEASURE_SLACK_MAX lists endpoints up to that slack instead, to show the
# margin of a database that passes.
set slack_max [expr {[env_var_exists_and_non_empty MEASURE_SLACK_MAX] ? $::env(MEASURE_SLACK_MAX) : 0}]
set path_ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
puts "MEASURE failing setup endpoints [llength $path_ends] (slack below $slack_max ps)"

set classes [dict create]
set class_worst [dict create]
set vt_count [dict create R 0 L 0 SL 0]
set worst_paths {}
set index 0
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set class "[point_kind $start] -> [point_kind $end]"
    set through {}
    set stages 0
    set flavours [dict create R 0 L 0 SL 0]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[get_property $pin direction] eq "output"} {
            incr stages
            if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
                dict incr flavours $flavour
            }
            if {[regexp {^fake} $master] && $pin ne $start} {
                lappend through $master
            }
        }
    }
    if {[llength $through]} {
        append class " (through [lsort -unique $through])"
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack 0.0]
        dict set class_worst $class [list $start $end]
    }
    lassign [dict get $classes $class] count worst total
    dict set classes $class [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    if {$index < 400} {
        dict for {flavour number} $flavours {
            dict incr vt_count $flavour $number
        }
    }
    if {$index < 25} {
        lappend worst_paths [format "%8.1f %3d stages R %2d L %2d SL %2d  %s -> %s" $slack $stages \
            [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
            [get_full_name $start] [get_full_name $end]]
    }
    incr index
}

puts "MEASURE classes: endpoints, worst ps, total ps, start -> end"
set rows {}
dict for {class figures} $classes {
    lappend rows [list $class {*}$figures]
}
foreach row [lsort -real -index 2 $rows] {
    lassign $row class count worst total
    puts [format "MEASURE CLASS %6d %8.1f %10.1f  %s" $count $worst $total $class]
}

puts "MEASURE worst 25 paths: slack, cell stages, Vt of the stages, start -> end"
foreach line $worst_paths {
    puts "MEASURE PATH $line"
}
puts "MEASURE Vt of the cell stages on the worst 400 paths: [dict get $vt_count R] RVT, [dict get $vt_count L] LVT, [dict get $vt_count SL] SLVT"

# Slack histogram of the failing endpoints.
set bins [dict create]
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set bin [expr {int(floor($slack / 10.0)) * 10}]
    dict incr bins $bin
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "MEASURE HISTOGRAM %5d to %5d ps %6d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
}

# The worst path of each class in full.
foreach row [lsort -real -index 2 $rows] {
    set class [lindex $row 0]
    lassign [dict get $class_worst $class] start end
    puts "MEASURE WORST OF CLASS $class"
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_checks -path_delay min -group_path_count 1 -digits 1
puts "MEASURE DONE"
