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
set block [ord::get_db_block]

# CONSTANT NETS
# A kept module whose input is tied at the top keeps its own inverter of the
# tie, so a few inverters drive a constant net to 31 loads. repair_design
# skips constant nets, but sign-off still holds them to the slew limit, so
# their drivers are sized up below. A net is constant when a tie cell drives
# it, or an inverter or buffer whose input is constant.
set constant_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set constant_nets [[$iterm getNet] getName] 1
        }
    }
}
set constant_drivers {}
set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        if {![regexp {^(INV|BUF)x[0-9]+[a-z]*_ASAP7_75t_[RL]$} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL"} continue
        if {![dict exists $constant_nets [$input getName]]} continue
        if {[dict exists $constant_nets [$output getName]]} continue
        dict set constant_nets [$output getName] 1
        set loads [expr {[llength [$output getITerms]] - 1}]
        set strength [regsub {^(INV|BUF)x([0-9]+).*$} [[$inst getMaster] getName] {\2}]
        if {$loads >= 8 && $strength < 4} {
            lappend constant_drivers $inst
        }
        set grown 1
    }
}

# SCAN OUTPUTS
# The chains are stitched after the ports were buffered, so each scan_out
# is driven straight from its last flop. A buffer beside each pin isolates
# the flop from the load outside.
set scan_outputs {}
foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    set buffered 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        lappend scan_outputs $bterm
    }
}

# ELECTRICAL LIMITS
# Slew and capacitance at both corners on the extracted wires. The fanout
# count stops OpenROAD with a segmentation fault in CheckFanouts (run r15),
# so fanout is left to repair_design below, which repairs it unasked.
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set electrical [electrical_violations]
puts "ECO: $electrical slew and capacitance violations before repair"

# CLOCK SKEW
# The tree is balanced on placement estimates. On the routed wires of run
# r16 the clk flops spread 66.6 ps at SS against the specification's 60 ps:
# four leaf buffers east of the running-sum macro (42 flops of u_xform)
# came in at 497.9 to 508.4 ps, 12 ps and more before every other leaf,
# while the latest flop stood at 564.5 ps. Each leaf whose earliest flop
# lies more than ECO_CLOCK_WINDOW ps (default 50) before the latest flop of
# clk gets BUFx12 LVT stages ahead of its flops' clock pins, about 24 ps a
# stage at SS, as many as bring it inside the window without making it the
# latest. Repair below then sees the new clock arrivals.
set clock_window [expr {[env_var_exists_and_non_empty ECO_CLOCK_WINDOW] ? $::env(ECO_CLOCK_WINDOW) : 50.0}]
set clock_stage 24.0
set leaf_pins [dict create]
set leaf_arrivals [dict create]
set clk_latest -1e9
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "ECO: no clock arrival at [get_full_name $pin] ($arrival)"
    }
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set driver [[$term getInst] getName]
        }
    }
    if {$driver eq ""} {
        error "ECO: no driver on the clock net of [get_full_name $pin]"
    }
    dict lappend leaf_pins $driver $pin
    dict lappend leaf_arrivals $driver $arrival
    set clk_latest [expr {max($clk_latest, $arrival)}]
}
set clock_early {}
dict for {driver arrivals} $leaf_arrivals {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    if {$low >= $clk_latest - $clock_window} continue
    set stages [expr {int(ceil(($clk_latest - $clock_window - $low) / $clock_stage))}]
    while {$stages > 0 && $high + $stages * $clock_stage > $clk_latest - 2.0} {
        incr stages -1
    }
    puts [format "ECO: clock leaf %s, %d flops at %.1f to %.1f ps against the latest %.1f ps, %d delay stages" \
        $driver [llength $arrivals] $low $high $clk_latest $stages]
    if {$stages > 0} {
        lappend clock_early [list $driver $stages]
    }
}
puts "ECO: [llength $clock_early] clock leaves to delay"

# NOTHING TO FIX
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && [llength $constant_drivers] == 0 && [llength $scan_outputs] == 0
    && [llength $clock_early] == 0} {
    puts "ECO: no violation at either corner, database passed on unchanged"
    set stream [open $::env(LOG_DIR)/5_2_route.log]
    set route_log [read $stream]
    close $stream
    if {![regexp {.*Number of violations = ([0-9]+)} $route_log -> router_violations]} {
        error "ECO: no violation count in 5_2_route.log"
    }
    set summary [open $::env(REPORTS_DIR)/7_eco_route.txt w]
    puts $summary "router violations $router_violations"
    close $summary
    write_db $eco_results/6_1_fill.odb
    write_sdc -no_timestamp $eco_results/6_1_fill.sdc
    exit
}

# EDITS AND REPAIR
# Fillers leave first so that new and resized cells find room. Each net's
# pins with their cells' masters and places are recorded, so that the nets
# that the edits, the repair or legalization touched can be routed again.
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
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

foreach inst $constant_drivers {
    set target [expr {[string match INV* [[$inst getMaster] getName]] ? "INVx4_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    puts "ECO: constant net driver [$inst getName] [[$inst getMaster] getName] sized to $target"
    $inst swapMaster [[ord::get_db] findMaster $target]
}

foreach bterm $scan_outputs {
    regexp {\[([0-9]+)\]} [$bterm getName] -> chain
    set box [$bterm getBBox]
    set x [expr {[ord::dbu_to_microns [$box xMin]] - 3.0}]
    set y [ord::dbu_to_microns [$box yMin]]
    set buffer [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
        -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
        -buffer_name scan_out_buffer_$chain]]
    puts "ECO: $buffer drives [$bterm getName]"
}

set clock_index 0
foreach entry $clock_early {
    lassign $entry driver stages
    set pins [dict get $leaf_pins $driver]
    lassign [[$block findInst $driver] getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [get_full_name [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_clkdelay_$clock_index -net_name eco_clknet_$clock_index]]
        [[[$block findInst $buffer] findITerm Y] getNet] setSigType CLOCK
        incr clock_index
    }
}
puts "ECO: $clock_index clock delay stages"

# The flow repairs hold with 10 ps of margin on global-route wires. Here the
# wires are extracted and the route changes only beside the new cells, so a
# few ps serve (run r08: 10 ps of margin gave 364 hold buffers for 21
# misses). Run r13, with 3 ps of hold margin and none for setup, left
# sign-off one setup miss of 0.1 ps at SS (u_accum/u_sums.u_ram to
# u_accum/write_data[243], read again on the ECO's own route) and one hold
# miss of 0.55 ps at FF on the input s_axis_tdata[31], which r11 passed by
# only 1.2 ps: 3 ps of setup and 6 ps of hold margin take both in.
repair_design -verbose
repair_timing -setup -hold -setup_margin 3 -hold_margin 6 -verbose

# HOLD LEFT BY THE REPAIR
# repair_timing can stop short of a few hold endpoints (RSZ-0064): in a tree
# trial on r15's placement, the paths from scan_in to the first flop of
# their chain kept -26 ps at FF behind three hold buffers. Each endpoint
# still under the margin, whose setup slack can take the delay, gets BUFx2
# stages ahead of its pin, one for every 10 ps missing (about 12 ps each
# at FF and 30 ps at SS).
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 6.0}]
set hold_stages 0
set hold_index 0

# The paths are read out before any other timing query or edit, since
# either frees them (a setup query between two of them stopped OpenROAD
# with a segmentation fault).
set hold_endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend hold_endpoints [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
foreach endpoint $hold_endpoints {
    lassign $endpoint name slack
    if {[llength [get_ports -quiet $name]]} continue
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set stages [expr {int(ceil(($hold_margin - $slack) / 10.0))}]
    if {$setup < 40.0 * $stages + 20.0} {
        puts [format "ECO: hold %.1f ps at %s left, setup slack %.1f ps too small" $slack $name $setup]
        continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index
        incr hold_index
    }
    incr hold_stages $stages
    puts [format "ECO: hold %.1f ps at %s, %d delay stages" $slack $name $stages]
}
puts "ECO: $hold_stages delay stages for hold left by the repair"

# Hold buffers and resized drivers bring nets of their own, so the limits
# are repaired again before anything is placed or routed.
repair_design -verbose
puts "ECO: [electrical_violations] slew and capacitance violations after repair"

# Only new and resized cells are legalized: every other placed cell is
# locked meanwhile, so that no register moves and the clock nets keep their
# wires (run r08: legalizing everything changed 1,532 nets, among them clock
# nets, whose rerouted wires kept 304 spacing violations against the rails).
set placement_status [dict create]
set locked 0
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    dict set placement_status [$inst getName] $status
    if {$status ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "ECO: $locked unchanged cells locked for legalization"
detailed_placement
dict for {name status} $placement_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && $status eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# The router keeps the old wires of a net whose pins moved, so those wires
# are removed and the nets routed again.
set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "ECO: $touched nets changed by the edits and the repair"
if {[env_var_equals ECO_STOP_BEFORE_ROUTE 1]} {
    puts "ECO: stopped before routing (ECO_STOP_BEFORE_ROUTE)"
    exit
}
global_route -end_incremental

# CLOCK NON-DEFAULT RULES
# The tree's root nets carry double spacing. A router started on the routed
# database checks their finished wires against it at the clock gates' M1
# pins beside the rails, where it cannot be met, and rips up without end
# (run r08 ECO: 304 of 347 violations, clock nets against VDD and VSS on M1
# and M2; run r11 ECO: 444 after the first pass). The ECO leaves every clock
# net as routed, so the rules are taken off before routing, and the wires
# are then checked against the kit's own spacing.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "ECO: non-default rule taken off $ndr_nets nets"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# The router can stop on a pin without an access point (DRT-1231), on an
# untouched cell beside a new one. The wires of that cell's nets are then
# removed and the route is run again. A cell that stops it a second time is
# moved two sites over and legalized, and every net that this moves is
# routed again.
proc remove_wires {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set stopped_cells [dict create]
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt > 3 || [llength $pins] == 0} {
        error "ECO detailed route failed: $message"
    }
    set moved {}
    foreach {line pin} $pins {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "ECO: no instance for pin $pin"
        }
        if {[dict exists $stopped_cells [$inst getName]]} {
            lappend moved $inst
        }
        dict set stopped_cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                remove_wires $net
            }
        }
        puts "ECO: wires of [$inst getName] removed after DRT-1231 on $pin"
    }
    if {[llength $moved] > 0} {
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        set before_move [net_signatures]
        global_route -start_incremental
        foreach inst $moved {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 2 * $site_width}] $y
            puts "ECO: [$inst getName] moved two sites after a second DRT-1231"
        }
        detailed_placement
        dict for {name pins} [net_signatures] {
            if {[dict exists $before_move $name] && [dict get $before_move $name] eq $pins} continue
            remove_wires [$block findNet $name]
        }
        global_route -end_incremental
    }
}

# ROUTER VIOLATIONS
# The router's own count after its last iteration goes to a report that
# make own-route reads: a hand-off database has none.
regexp {.*Number of violations = ([0-9]+)} $route_log -> router_violations
if {![info exists router_violations]} {
    error "ECO: no violation count in the detailed route log"
}
set summary [open $::env(REPORTS_DIR)/7_eco_route.txt w]
puts $summary "router violations $router_violations"
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
if {$router_violations > 0 && [file exists $drc_report]} {
    set kinds [dict create]
    set stream [open $drc_report]
    set nets [dict create]
    set type ""
    while {[gets $stream line] >= 0} {
        regexp {violation type: (.*)$} $line -> type
        if {[regexp {srcs: (.*)$} $line -> sources]} {
            foreach source $sources {
                dict incr nets $source
            }
        }
        if {[regexp {on Layer (\S+)} $line -> layer]} {
            dict incr kinds "$type $layer"
        }
    }
    close $stream
    dict for {kind count} $kinds {
        puts $summary "  $kind: $count"
    }
    foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $nets] 0 39] {
        puts $summary "  source $name: $count"
    }
}
close $summary
puts "ECO: router violations after the route: $router_violations"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The extraction of the repaired layout is the final report's, so the
# figures here still use the old wires.
estimate_parasitics -global_routing
slack_summary "after, global-route parasitics"
report_check_types -max_slew -max_capacitance -violators

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
