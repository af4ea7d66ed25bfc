# LIMITS
# Skew of clk comes straight off the 889 ps period, whose logic budget is about 700 ps.
set clk_skew_limit 60
# The chip's tree has to match the block's insertion delay, which the specification caps at 650 ps.
set clk_insertion_limit 650
# Above 70% the strip leaves too little room for hold buffers and the ECO stage.
set utilization_limit 70

# A speed grade scales the clock limits to its own period.
foreach {name variable} {CLOCK_SKEW_LIMIT clk_skew_limit CLOCK_INSERTION_LIMIT clk_insertion_limit} {
    if {![info exists ::env($name)] || $::env($name) eq ""} continue
    if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
        error "$name is a limit in ps, not '$::env($name)'"
    }
    set $variable $::env($name)
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)

set stage $::env(CLOCK_STAGE)
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
    error "one corner per session, got $::env(CORNERS)"
}
if {$stage ni {routed placed}} {
    error "CLOCK_STAGE is routed or placed, not $stage"
}
set failures {}

# PARASITICS
# A placed database has no extraction, so it is estimated and the figures
# are reported without a verdict.
if {$stage eq "routed"} {
    if {[file readable $::env(CLOCK_SPEF)]} {
        read_spef $::env(CLOCK_SPEF)
    } else {
        lappend failures "no SPEF at $::env(CLOCK_SPEF); the figures below are estimated"
        estimate_parasitics -placement
    }
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLOCK TREE
# Every load of a clock port must be a buffer or inverter of a built tree.
# A placed database has none yet, which is only noted.
foreach clock {clk pclk} {
    set net [[$block findBTerm $clock] getNet]
    set direct {}
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
            lappend direct "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
    }
    if {[llength $direct] == 0} continue
    set message "$clock drives [llength $direct] clock pins with no tree between ([lindex $direct 0] ...)"
    if {$stage eq "routed"} {
        lappend failures $message
    } else {
        puts "Note: $message"
    }
}

# LATENCY AND SKEW
# Latency is the late arrival of the rising edge, derates included, at
# every flop and macro clock pin of the clock.
proc pin_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no arrival at [get_full_name $pin] ($arrival)"
        }
        lappend arrivals $arrival
    }
    return $arrivals
}

# Spread by clock gate: the registers of each gated branch and of the
# ungated tree, with the latest register and the buffer that drives it.
# These lines explain the skew figure and carry no verdict.
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ungated
        }
        if {[string match {ICG*} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ungated
        }
        set net [$input getNet]
    }
    return ungated
}

proc report_groups {pins arrivals} {
    set groups [dict create]
    foreach pin $pins arrival $arrivals {
        dict lappend groups [gate_above [sta::sta_to_db_pin $pin]] [list $arrival $pin]
    }
    dict for {group entries} $groups {
        set values [lmap entry $entries {lindex $entry 0}]
        set latest [lindex [lsort -real -index 0 $entries] end]
        set latest_iterm [sta::sta_to_db_pin [lindex $latest 1]]
        set driver "-"
        foreach term [[$latest_iterm getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver [[$term getInst] getName]
            }
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "GROUP %-40s n %5d min %6.1f mean %6.1f max %6.1f spread %5.1f latest %s behind %s" \
            $group [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high \
            [expr {$high - $low}] [get_full_name [lindex $latest 1]] $driver]
    }
}

set macro_pins [dict create clk {} pclk {}]
set macro_names [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set macro_names [$inst getName] 1
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
        if {[llength $clocks] != 1 || ![dict exists $macro_pins $clocks]} {
            lappend failures "macro clock pin [get_full_name $pin] has clocks '$clocks'"
            continue
        }
        dict lappend macro_pins $clocks $pin
    }
}

set figures [dict create]
foreach clock {clk pclk} {
    set register_pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {![dict exists $macro_names [string range $name 0 [string last / $name]-1]]} {
            lappend register_pins $pin
        }
    }
    if {[llength $register_pins] == 0} {
        lappend failures "$clock clocks no register"
        continue
    }
    if {[catch {
        set register_arrivals [pin_arrivals $register_pins]
        set all_arrivals [concat $register_arrivals [pin_arrivals [dict get $macro_pins $clock]]]
    } message]} {
        lappend failures "$clock: $message"
        continue
    }
    if {$clock eq "clk"} {
        report_groups $register_pins $register_arrivals
    }
    set insertion_min [tcl::mathfunc::min {*}$all_arrivals]
    set insertion_max [tcl::mathfunc::max {*}$all_arrivals]
    set insertion_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
    set skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
    dict set figures $clock [list $insertion_min $insertion_mean $insertion_max $skew]
    puts [format "%-5s %s: %d flop and %d macro clock pins, insertion delay min %.1f mean %.1f max %.1f ps, flop skew %.1f ps" \
        $clock $corner [llength $register_pins] [llength [dict get $macro_pins $clock]] \
        $insertion_min $insertion_mean $insertion_max $skew]
}

# The tool's own figure is over launch and capture pairs of real paths,
# with the uncertainty added, so it is printed beside ours.
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set skew_report [sta::redirect_string_end]
set report_clock ""
set path_skew [dict create]
foreach line [split $skew_report \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
        set report_clock $name
        set uncertainty 0.0
    } elseif {[regexp {^\s*([-0-9.]+) clock uncertainty} $line -> value]} {
        set uncertainty $value
    } elseif {[regexp {^\s*([-0-9.]+) setup skew} $line -> value]} {
        dict set path_skew $report_clock [expr {$value - $uncertainty}]
    }
}
foreach clock {clk pclk} {
    if {![dict exists $path_skew $clock]} {
        lappend failures "report_clock_skew gives no figure for $clock"
        continue
    }
    puts [format "%-5s %s: report_clock_skew %.1f ps less uncertainty" $clock $corner [dict get $path_skew $clock]]
}

# UTILIZATION
# Standard cells and taps over the core less the macros and their halos.
# Fill and decap cells are left out.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set physical_only [dict create]
foreach name [find_physical_only_masters] {
    dict set physical_only $name 1
}
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set left [expr {max([$core xMin], [$box xMin] - $halo_x)}]
        set right [expr {min([$core xMax], [$box xMax] + $halo_x)}]
        set bottom [expr {max([$core yMin], [$box yMin] - $halo_y)}]
        set top [expr {min([$core yMax], [$box yMax] + $halo_y)}]
        set macro_area [expr {$macro_area + ($right - $left) * ($top - $bottom) / $dbu / $dbu}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    } elseif {![dict exists $physical_only [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
puts [format "utilization %.1f%%: cells %.1f um2 and taps %.1f um2 over %.1f um2 (core %.1f less macros with halos %.1f)" \
    $utilization $cell_area $tap_area $free_area $core_area $macro_area]

# Cell density by zone, as the floorplan reports it, without its table of
# units
source flow/zone_density.tcl
set zone_file [open $::env(REPORTS_DIR)/3_3_zone_density.rpt]
set zone_lines [lrange [split [read $zone_file] \n] 2 end]
close $zone_file
puts [join [lrange $zone_lines 0 [lsearch -exact $zone_lines ""]-1] \n]

# VERDICT
if {$stage eq "placed"} {
    if {[llength $failures]} {
        puts "Not computed: [join $failures {; }]"
        error "[llength $failures] clock or utilization figures could not be computed"
    }
    puts "CLOCK FIGURES REPORTED: placed database, $corner corner, no limits applied"
} else {
    if {$corner eq "slow" && [dict exists $figures clk]} {
        puts [format "clk limits: skew %g ps, insertion delay %g ps" $clk_skew_limit $clk_insertion_limit]
        lassign [dict get $figures clk] insertion_min insertion_mean insertion_max skew
        if {$skew > $clk_skew_limit} {
            lappend failures [format "clk skew %.1f ps over %g ps" $skew $clk_skew_limit]
        }
        if {$insertion_max > $clk_insertion_limit} {
            lappend failures [format "clk insertion delay %.1f ps over %g ps" $insertion_max $clk_insertion_limit]
        }
    }
    if {$utilization > $utilization_limit} {
        lappend failures [format "utilization %.1f%% over %d%%" $utilization $utilization_limit]
    }
    if {[llength $failures]} {
        foreach failure $failures {
            puts "FAIL: $failure"
        }
        error "[llength $failures] clock or utilization checks failed at the $corner corner"
    }
    puts "CLOCK FIGURES PASS: $corner corner"
}
