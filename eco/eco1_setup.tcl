source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# EXTRACTED PARASITICS
# The ECO stage's extraction of the routed design. A swap of threshold
# flavour keeps every pin and wire, so it stays valid through the swaps.
foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/eco1_routed.spef
}
set_propagated_clock [all_clocks]

proc slack_summary {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "ECO1 %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $label \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    return [list $setup $hold]
}
slack_summary "after the route, extracted"

# THRESHOLD SWAPS
# The route moves wires of release nets beside the new cells, which the
# placement estimates do not show. Every RVT logic cell on a path with less
# than 1 ps of setup slack takes its LVT twin, which has the same footprint
# and pins, so no cell moves and no wire changes. The paths are read out
# before any edit, since an edit frees them.
set db [ord::get_db]
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 1.0] {
        foreach point [get_property $path_end points] {
            lappend names [get_full_name [get_property $point pin]]
        }
    }
    set changed 0
    foreach name [lsort -unique $names] {
        if {[llength [get_ports -quiet $name]]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
        set master [$inst getMaster]
        if {[$master isSequential] || ![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} continue
        set twin [$db findMaster ${stem}L]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        lappend swapped [$inst getName]
        incr changed
    }
    lassign [slack_summary "after swap round $round ($changed cells)"] setup hold
    if {$changed == 0 || $setup * 1e12 >= 1.0} break
}
puts "ECO1: [llength $swapped] cells swapped from RVT to LVT: $swapped"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
