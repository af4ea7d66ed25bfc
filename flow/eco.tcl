source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# EXTRACTED PARASITICS
# Both corners read the extraction of the final report, so the ECO judges
# the same wires as sign-off.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
}
set_propagated_clock [all_clocks]

proc slack_summary {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "ECO %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $label \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    return [list $setup $hold]
}

lassign [slack_summary "before"] setup hold
set eco_results [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $eco_results

# NOTHING TO FIX
if {$setup >= 0 && $hold >= 0} {
    puts "ECO: no violation at either corner, database passed on unchanged"
    write_db $eco_results/6_1_fill.odb
    write_sdc -no_timestamp $eco_results/6_1_fill.sdc
    exit
}

# REPAIR
# Fillers leave first so that new and resized cells find room. Only the
# nets that repair or legalization touched are routed again.
# Each net's pins with their cells' masters and places, so that the nets
# that the repair touched can be found afterwards.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set before [net_signatures]
global_route -start_incremental
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# The router keeps the old wires of a net whose pins moved, so those wires
# are removed and the nets routed again.
set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "ECO: $touched nets changed by the repair"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The extraction of the repaired layout is the final report's, so the
# figures here still use the old wires.
estimate_parasitics -global_routing
slack_summary "after, global-route parasitics"

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
