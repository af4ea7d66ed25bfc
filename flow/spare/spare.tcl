source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc

# EXTRACTED PARASITICS
set spef $::env(RESULTS_DIR)/6_final.spef
foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
}
set_propagated_clock [all_clocks]

proc slack_summary {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "SPARE %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $label \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

slack_summary "before"
set block [ord::get_db_block]
set db [ord::get_db]
set results [file join [file dirname $::env(RESULTS_DIR)] spare]
file mkdir $results

# CLUSTER
# One of every type and a flop, as the specification's Spare cells section
# gives them, with one tie cell. The flop is placed first, being the widest.
set cluster_cells {
    flop     SDFHx1_ASAP7_75t_R
    tie      TIELOx1_ASAP7_75t_R
    inv1     INVx1_ASAP7_75t_R
    inv2     INVx2_ASAP7_75t_R
    buf2     BUFx2_ASAP7_75t_R
    buf4     BUFx4f_ASAP7_75t_R
    nand2    NAND2x1_ASAP7_75t_R
    nor2     NOR2x1_ASAP7_75t_R
    aoi21    AOI21x1_ASAP7_75t_R
    oai21    OAI21x1_ASAP7_75t_R
    aoi22    AOI22x1_ASAP7_75t_R
    oai22    OAI22x1_ASAP7_75t_R
    xor2     XOR2x1_ASAP7_75t_R
    mux      AO22x1_ASAP7_75t_R
    inv1_lvt INVx1_ASAP7_75t_L
    buf2_lvt BUFx2_ASAP7_75t_L
    nand_lvt NAND2x1_ASAP7_75t_L
    mux_lvt  AO22x1_ASAP7_75t_L
}
set order {flop xor2 aoi22 oai22 mux mux_lvt buf4 aoi21 oai21 nand2 nor2 nand_lvt buf2 buf2_lvt inv2 inv1 inv1_lvt tie}

# The register read path of core_regs has too little slack for an LVT mux
# stage, so the clusters of its own grid also hold SLVT cells.
set core_regs_cells {
    mux_slvt  AO22x1_ASAP7_75t_SL
    nand_slvt NAND2x1_ASAP7_75t_SL
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CELLS OF RELEASE 1.2
set fill_pattern {^(FILLER|DECAP)}
set logic {}
set unit_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $fill_pattern [$master getName]] || [string match TAP* [$master getName]]} continue
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lappend logic [list $x $y]
    dict lappend unit_cells [lindex [split [$inst getName] ./] 0] [list $x $y]
}
puts "SPARE: [llength $logic] standard cells in release 1.2"

# TIMING-CRITICAL NEIGHBOURS
# The router moves wires beside new pins, so no spare goes within a site
# row of a cell on a path with less than 15 ps of setup or 10 ps of hold
# slack.
set critical [dict create]
foreach {delay slack_max} {max 15 min 10} {
    set path_ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $slack_max]
    foreach path_end $path_ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
            dict set critical [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    puts "SPARE: [llength $path_ends] $delay-delay endpoints within $slack_max ps"
}
puts "SPARE: [dict size $critical] cells on those paths kept clear"

# FREE SITES
# A site is free when it holds fill or nothing. Each row keeps a list of
# free spans in database units, with every cell widened by a site, so that
# a spare never abuts another cell, and the rows above and below a critical
# cell and the cell itself, widened by two sites, taken out.
set row_spans [dict create]
foreach row [$block getRows] {
    lassign [corners [$row getBBox]] x0 y0 x1 y1
    dict lappend row_spans $y0 [list $x0 $x1]
    dict set row_orient $y0 [$row getOrient]
}
set blocked [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $fill_pattern [$master getName]]} continue
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set margin $site_width
    set rows_around 0
    if {[dict exists $critical [$inst getName]]} {
        set margin [expr {2 * $site_width}]
        set rows_around 1
    }
    set first [expr {$y0 - $rows_around * $row_height}]
    set last [expr {$y1 + $rows_around * $row_height}]
    for {set y $first} {$y < $last} {incr y $row_height} {
        dict lappend blocked $y [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
    }
}
proc subtract {spans cuts} {
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        set next {}
        foreach span $spans {
            lassign $span a b
            if {$c1 <= $a || $c0 >= $b} {
                lappend next $span
                continue
            }
            if {$c0 > $a} {
                lappend next [list $a $c0]
            }
            if {$c1 < $b} {
                lappend next [list $c1 $b]
            }
        }
        set spans $next
    }
    return $spans
}
set free [dict create]
dict for {y spans} $row_spans {
    if {[dict exists $blocked $y]} {
        set spans [subtract $spans [dict get $blocked $y]]
    }
    dict set free $y $spans
}

# PLACING A CELL
# The free span position nearest the target, by the distance between
# centres. Positions stay on the site grid of the row, whose spans all
# start on it.
set row_ys [lsort -integer [dict keys $free]]
proc place_near {master tx ty} {
    set tx [expr {int($tx)}]
    set ty [expr {int($ty)}]
    set width [$master getWidth]
    set best ""
    set best_cost 1e18
    set nearby {}
    foreach y $::row_ys {
        lappend nearby [list [expr {abs($y + $::row_height / 2 - $ty)}] $y]
    }
    foreach entry [lsort -integer -index 0 $nearby] {
        lassign $entry dy y
        if {$dy >= $best_cost} break
        foreach span [dict get $::free $y] {
            lassign $span a b
            if {$b - $a < $width || $a - $tx >= $best_cost || $tx - $b >= $best_cost} continue
            set x [expr {$tx - $width / 2}]
            set x [expr {max($a, min($b - $width, $x))}]
            set x [expr {$a + (($x - $a) / $::site_width) * $::site_width}]
            set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y]
            }
        }
    }
    if {$best eq ""} {
        error "SPARE: no free span for [$master getName] near [um $tx] [um $ty]"
    }
    lassign $best x y
    set taken [list [expr {$x - $::site_width}] [expr {$x + $width + $::site_width}]]
    dict set ::free $y [subtract [dict get $::free $y] [list $taken]]
    return $best
}

# TARGETS
# A grid over the core whose cell's half diagonal, in Manhattan distance,
# leaves 3 um of the covering distance for the spread of a cluster. A grid
# cell that holds no standard cell gets no cluster.
set distance [expr {20 * $dbu}]
set spread [expr {3 * $dbu}]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_width [expr {[$core xMax] - $core_x0}]
set core_height [expr {[$core yMax] - $core_y0}]
set rows_of_grid 5
set pitch_y [expr {$core_height / $rows_of_grid}]
set columns_of_grid [expr {int(ceil($core_width / (2.0 * ($distance - $spread) - $pitch_y)))}]
set pitch_x [expr {$core_width / $columns_of_grid}]
puts [format "SPARE: grid of %d by %d, pitch %.2f by %.2f um" $columns_of_grid $rows_of_grid [um $pitch_x] [um $pitch_y]]

set occupied [dict create]
foreach cell $logic {
    lassign $cell x y
    dict set occupied [list [expr {int(($x - $core_x0) / $pitch_x)}] [expr {int(($y - $core_y0) / $pitch_y)}]] 1
}
set targets {}
for {set column 0} {$column < $columns_of_grid} {incr column} {
    for {set row 0} {$row < $rows_of_grid} {incr row} {
        if {![dict exists $occupied [list $column $row]]} continue
        lappend targets [list [expr {$core_x0 + ($column + 0.5) * $pitch_x}] [expr {$core_y0 + ($row + 0.5) * $pitch_y}] grid]
    }
}
puts "SPARE: [llength $targets] grid targets"

# LARGER SHARE
# core_regs, run_accum and result_tx get a grid of half the pitch over
# their own cells, where a half-pitch cell holds at least 50 of them and
# they make a quarter of its standard cells, and a target closer than a
# quarter pitch to another is dropped.
proc half_cell {x y} {
    return [list [expr {int(($x - $::core_x0) / ($::pitch_x / 2))}] [expr {int(($y - $::core_y0) / ($::pitch_y / 2))}]]
}
set half_cell_count [dict create]
foreach cell $logic {
    dict incr half_cell_count [half_cell {*}$cell]
}
foreach unit {u_regs u_accum u_tx} {
    set bins [dict create]
    foreach cell [dict get $unit_cells $unit] {
        dict lappend bins [half_cell {*}$cell] $cell
    }
    set added 0
    dict for {key cells} $bins {
        if {[llength $cells] < 50 || 4 * [llength $cells] < [dict get $half_cell_count $key]} continue
        set sum_x 0
        set sum_y 0
        foreach cell $cells {
            lassign $cell x y
            incr sum_x $x
            incr sum_y $y
        }
        set tx [expr {$sum_x / [llength $cells]}]
        set ty [expr {$sum_y / [llength $cells]}]
        set near 0
        foreach target $targets {
            lassign $target x y
            if {abs($x - $tx) < $pitch_x / 4 && abs($y - $ty) < $pitch_y / 4} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend targets [list $tx $ty $unit]
            incr added
        }
    }
    puts "SPARE: $added targets added for $unit"
}

# CLUSTERS
set clusters {}
proc build_cluster {tx ty unit} {
    set index [llength $::clusters]
    set name [format spare_c%03d $index]
    set members {}
    set placed_x 0
    set placed_y 0
    set kinds $::cluster_cells
    set order $::order
    if {$unit eq "u_regs"} {
        set kinds [dict merge $kinds $::core_regs_cells]
        set order [linsert $order 5 {*}[dict keys $::core_regs_cells]]
    }
    foreach kind $order {
        set master [$::db findMaster [dict get $kinds $kind]]
        lassign [place_near $master $tx $ty] x y
        set inst [odb::dbInst_create $::block $master ${name}_$kind]
        $inst setOrient [dict get $::row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend members $inst
        incr placed_x [expr {$x + [$master getWidth] / 2}]
        incr placed_y [expr {$y + $::row_height / 2}]
    }
    set centre [list [expr {$placed_x / [llength $members]}] [expr {$placed_y / [llength $members]}]]
    lappend ::clusters [list $name $centre $members]
}

foreach target $targets {
    build_cluster {*}$target
}

# COVERAGE
# Every standard cell must lie within the covering distance of a complete
# cluster, measured to the farthest member of that cluster. A cell left out
# gets a cluster of its own, farthest first.
proc cluster_reach {cluster x y} {
    set reach 0
    foreach inst [lindex $cluster 2] {
        lassign [corners [$inst getBBox]] x0 y0 x1 y1
        set reach [expr {max($reach, abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y))}]
    }
    return $reach
}
while {1} {
    set worst ""
    set worst_distance 0
    foreach cell $logic {
        lassign $cell x y
        set nearest 1e18
        foreach cluster $::clusters {
            lassign [lindex $cluster 1] cx cy
            if {abs($cx - $x) + abs($cy - $y) > $distance + $spread} continue
            set nearest [expr {min($nearest, [cluster_reach $cluster $x $y])}]
            if {$nearest <= $distance} break
        }
        if {$nearest > $distance && $nearest > $worst_distance} {
            set worst_distance $nearest
            set worst $cell
        }
    }
    if {$worst eq ""} break
    lassign $worst x y
    puts [format "SPARE: cell at %.2f %.2f is %.2f um from a cluster, one added there" [um $x] [um $y] [um $worst_distance]]
    build_cluster $x $y cover
    set reach [cluster_reach [lindex $clusters end] $x $y]
    if {$reach > $distance} {
        error [format "SPARE: the cluster added at %.2f %.2f reaches %.2f um, over the covering distance" [um $x] [um $y] [um $reach]]
    }
}
puts "SPARE: [llength $clusters] clusters"

# FILL
# Every fill and decap cell comes out before the route, as in the ECO
# stages, and the flow's fill step puts it back after. It fills the same
# gaps as before everywhere but at the clusters.
remove_fillers

# TIE-OFF
# Every input of a cluster, the flop's clock, scan enable and scan input
# among them, goes to the cluster's own tie-low cell. Outputs stay open.
global_route -start_incremental
foreach cluster $clusters {
    lassign $cluster name centre members
    set tie [$block findInst ${name}_tie]
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $net
    foreach inst $members {
        if {$inst eq $tie} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                $iterm connect $net
            }
        }
    }
}
global_connect
check_placement -verbose
if {[env_var_equals SPARE_STOP_BEFORE_ROUTE 1]} {
    write_db $results/spare_placed.odb
    puts "SPARE: stopped before routing (SPARE_STOP_BEFORE_ROUTE)"
    exit
}

# SIGNAL WIRES
# Routed round the old wires, the tie nets left the router stuck on M2
# shorts and on pins of release 1.2 without an access point (DRT-1231, run
# r25), so every signal net is routed again from new guides with the
# spares in place. The clock nets keep their wires, and every cell of
# release 1.2 keeps its place.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "SPARE: wires of $removed signal nets removed"
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -end_incremental

# ROUTE
# As in the ECO stage, the clock tree's non-default rules come off so that
# the router leaves its finished wires alone.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Should the router still stop on a pin without an access point
# (DRT-1231), the wires of the net on that pin are removed and the route
# runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/spare_route_drc.rpt -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || $attempt == 8} {
        error "SPARE: detailed route failed in attempt $attempt: $message"
    }
    foreach {line pin} $pins {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "SPARE: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "SPARE: wires of [$net getName] removed after DRT-1231 on $pin in attempt $attempt"
    }
}
if {![regexp {.*Number of violations = ([0-9]+)} $route_log -> router_violations]} {
    error "SPARE: no violation count in the detailed route log"
}
set summary [open $::env(REPORTS_DIR)/9_spare_route.txt w]
puts $summary "router violations $router_violations"
close $summary
puts "SPARE: router violations after the route: $router_violations"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

# TIMING AFTER
# The database is written before extraction, which drops the router's
# patches from it in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/spare_routed.spef
foreach scene [sta::scenes] {
    read_spef -corner $scene $results/spare_routed.spef
}
slack_summary "after the route, extracted"
