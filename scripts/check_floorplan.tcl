set failures {}
proc check {condition message} {
    upvar 1 failures failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        lappend failures $message
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# SETTINGS
check {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"} \
    "signal routing on M2 to M7 ($::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER))"

# OUTLINE AND UTILIZATION
# The die is the outline that the chip places: four times as long as tall
# (3.96 to 4.04) and no larger than the die set at RTL freeze (31,214 um2).
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set die_ratio [expr {$die_width / $die_height}]
check {$die_ratio >= 3.96 && $die_ratio <= 4.04} [format "die %.3f x %.3f um, ratio %.4f" $die_width $die_height $die_ratio]
check {$die_width * $die_height <= 31214.0} [format "die area %.1f um2, at most 31,214" [expr {$die_width * $die_height}]]
set ratio [expr {$core_width / $core_height}]
check {abs($ratio - 4.0) < 0.04} [format "core %.2f x %.2f um, ratio %.3f" $core_width $core_height $ratio]

# Yosys reports the synthesized area, macros included. With kept modules the
# whole design's area is on the line for the top module, after every
# module's own line.
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
set stat_text [read $stat]
if {![regexp {Chip area for top module '[^']*': ([0-9.]+)} $stat_text -> synthesized_area] &&
    ![regexp "Chip area for module '.$::env(DESIGN_NAME)': (\[0-9.\]+)" $stat_text -> synthesized_area]} {
    error "no synthesized area in $::env(REPORTS_DIR)/synth_stat.txt"
}
close $stat
set core_area [expr {$core_width * $core_height}]
set starting [expr {100.0 * $synthesized_area / $core_area}]
check {abs($starting - 54.0) < 1.0} [format "starting utilization %.1f%% (%.0f um2 synthesized)" $starting $synthesized_area]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK CORE_WELLTAP}} {
        set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "      placed utilization %.1f%% (cells, taps and macros)" [expr {100.0 * $placed_area / $core_area}]]

# ZONES
lassign $::env(FLOORPLAN_ZONES) input_start banks_start transform_start accumulate_start zones_end
foreach edge {banks_start transform_start accumulate_start} {
    set $edge [expr {$core_left + $core_width * [set $edge] / double($zones_end)}]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list $inst [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
check {[llength $macros] == 10} "ten macros ([llength $macros])"

set north {}
set south {}
foreach macro $macros {
    lassign $macro inst left bottom right top
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set centre [expr {($left + $right) / 2}]
    # Within one M4 track of the edge, where the track alignment puts it.
    set flush_north [expr {$top <= $core_top + 0.001 && $core_top - $top < 0.048}]
    set flush_south [expr {$bottom >= $core_bottom - 0.001 && $bottom - $core_bottom < 0.048}]
    if {$flush_north} {
        lappend north $macro
    }
    if {$flush_south} {
        lappend south $macro
    }
    switch -glob -- $master/$name {
        fakeregfile_128x64/*u_buf_a?* {
            check {$orient eq "R0" && $flush_north && $centre > $banks_start && $centre < $transform_start} \
                "$name R0 against the north edge in the bank zone ($orient)"
        }
        fakeregfile_128x64/*u_buf_b?* {
            check {$orient eq "MX" && $flush_south && $centre > $banks_start && $centre < $transform_start} \
                "$name MX against the south edge in the bank zone ($orient)"
        }
        fakeregfile_64x64/* {
            check {$orient eq "MX" && $flush_south && $centre > $transform_start && $centre < $accumulate_start} \
                "$name MX against the south edge in the transform zone ($orient)"
        }
        fakeram7_256x256/* {
            check {$orient eq "MY" && $flush_north && $centre > $accumulate_start} \
                "$name MY against the north edge in the accumulate zone ($orient)"
        }
        default {
            check 0 "$name ($master) is not a planned macro"
        }
    }
}

# Channels between neighbouring macros on one edge.
foreach side {north south} {
    set row [lsort -real -index 1 [set $side]]
    for {set i 1} {$i < [llength $row]} {incr i} {
        set gap [expr {[lindex $row $i 1] - [lindex $row $i-1 3]}]
        check {$gap >= 15.0} [format "%s channel %.2f um west of %s" $side $gap [[lindex $row $i 0] getName]]
    }
}

# KEEP-OUTS
# No row, and so no cell, within the row halo of a macro.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set intrusions 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        lassign $macro inst left bottom right top
        if {[$box xMin] / $dbu < $right + $halo_x - 0.001 && [$box xMax] / $dbu > $left - $halo_x + 0.001 &&
            [$box yMin] / $dbu < $top + $halo_y - 0.001 && [$box yMax] / $dbu > $bottom - $halo_y + 0.001} {
            incr intrusions
        }
    }
}
check {$intrusions == 0} "no row within $halo_x x $halo_y um of a macro ($intrusions)"

# PINS
set west_names {clk rst_n s_axis_tdata* s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast scan_en scan_in*}
set east_names {m_axis_* pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq scan_out*}
set misplaced {}
set signal_pins 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        check {[lsort -unique $layers] eq "M9"} "$name pins on M9 ([lsort -unique $layers])"
        continue
    }
    incr signal_pins
    set box [$term getBBox]
    set side ""
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    }
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set expected ""
    foreach pattern $west_names {
        if {[string match $pattern $name]} {
            set expected west
        }
    }
    foreach pattern $east_names {
        if {[string match $pattern $name]} {
            set expected east
        }
    }
    if {$side eq "" || $side ne $expected || [string index $layer 1] > 7} {
        lappend misplaced "$name ($side $layer)"
    }
}
check {[llength $misplaced] == 0} "$signal_pins signal pins on their west or east edge at M7 or below, none north or south [lrange $misplaced 0 9]"

# SCAN CHAINS
# Loads of a net, looking through buffers that repair may have added.
proc loads_of {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[loads_of $output]
            }
        } else {
            lappend loads $term
        }
    }
    foreach term [$net getBTerms] {
        lappend loads $term
    }
    return $loads
}

# Spare flops, tied and in no chain, are left out by name alone where
# CHECK_EXCLUDE gives their pattern.
set exclude [expr {[info exists ::env(CHECK_EXCLUDE)] ? $::env(CHECK_EXCLUDE) : ""}]
set excluded 0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$exclude ne "" && [string match $exclude [$inst getName]]} {
        incr excluded
        continue
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDFL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
check {[llength $plain_flops] == 0} "every flop is a scan flop ([llength $plain_flops] left: [lrange $plain_flops 0 4])"
if {$exclude ne ""} {
    puts "CHECK: $excluded cells matching $exclude left out of the flop count"
}

# Clock port behind a clock pin, through clock gates and buffers. Nets
# already traced are kept, because the clock nets before the tree have
# thousands of pins.
set clock_ports [dict create]
proc clock_port {inst} {
    global clock_ports
    set net [[$inst findITerm CLK] getNet]
    set visited {}
    set port ""
    while {$net ne "NULL"} {
        if {[dict exists $clock_ports $net]} {
            set port [dict get $clock_ports $net]
            break
        }
        lappend visited $net
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
        }
        if {$port ne ""} break
        set next "NULL"
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set driver [$term getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    foreach net $visited {
        dict set clock_ports $net $port
    }
    return $port
}

# Every chain starts and ends on clk. The chain that holds the pclk flops
# steps into pclk and back to clk, each time behind a lockup latch (DLL,
# transparent while its clock is low) that runs on the clock of the flop
# ahead of it.
set lengths {}
set chained 0
set all_lockups 0
set pclk_chains 0
set chain_heights {}
for {set k 0} {$k < 8} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set height 0.0
    set lockups 0
    set previous ""
    set previous_clock ""
    set segments {}
    set bad_steps {}
    set lockup ""
    set end ""
    while {$net ne "NULL" && $length < 100000} {
        set next ""
        set chain_loads {}
        foreach load [loads_of $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$k\]"} {
                    set end port
                }
            } elseif {[[$load getMTerm] getName] eq "SI" || [string match DLL* [[[$load getInst] getMaster] getName]]} {
                lappend chain_loads $load
            }
        }
        if {$end ne "" || [llength $chain_loads] != 1} break
        set inst [[lindex $chain_loads 0] getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            incr lockups
            set lockup $inst
            set lockup_clock [clock_port $inst]
            if {$previous eq "" || $lockup_clock ne $previous_clock} {
                lappend bad_steps "[$inst getName] on $lockup_clock behind $previous_clock"
            }
            if {$previous ne ""} {
                check {![string match *u_sync_*?meta* [$previous getName]]} "chain $k: [$previous getName] ahead of [$inst getName] is no synchronizer first stage"
            }
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set clock [clock_port $inst]
        if {$lockup ne ""} {
            check {![string match *u_sync_*?meta* [$inst getName]]} "chain $k: [$inst getName] behind [$lockup getName] is no synchronizer first stage"
            set lockup ""
            lappend segments $clock
        } elseif {$previous eq ""} {
            lappend segments $clock
        } elseif {$clock ne $previous_clock} {
            lappend bad_steps "[$previous getName] on $previous_clock to [$inst getName] on $clock without a latch"
        }
        incr length
        set box [$inst getBBox]
        set height [expr {$height + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set previous $inst
        set previous_clock $clock
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
    incr all_lockups $lockups
    if {$segments eq {clk pclk clk}} {
        incr pclk_chains
    }
    if {$lockups == 0 && $length > 0} {
        lappend chain_heights [expr {$height / $length}]
    }
    check {$end eq "port"} "chain $k runs from scan_in\[$k\] to scan_out\[$k\] ($length flops, $lockups lockup latches)"
    set faults [expr {[llength $bad_steps] ? " ([join [lrange $bad_steps 0 2] {; }])" : ""}]
    check {$segments in {clk {clk pclk clk}} && [llength $bad_steps] == 0} \
        "chain $k runs on [join $segments { to }], each change of clock behind a lockup latch on the clock ahead$faults"
    if {$previous ne ""} {
        check {$previous_clock eq "clk"} "chain $k ends on a clk flop ([$previous getName] on $previous_clock)"
        check {![string match *u_sync_*?meta* [$previous getName]]} "chain $k: [$previous getName] at the chain end is no synchronizer first stage"
    }
}
check {$all_lockups == 2 && $pclk_chains == 1} "two lockup latches around the pclk flops in one chain ($all_lockups latches; chains through pclk: $pclk_chains)"
check {$chained == $scan_flops} "all $scan_flops scan flops in a chain ($chained)"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check {$spread <= 1} "chain lengths within one flop ([join $lengths { }])"
check {$chain_heights eq [lsort -real $chain_heights]} "clk chains stacked south to north"

# VERDICT
if {[llength $failures]} {
    error "[llength $failures] floorplan or scan checks failed"
}
puts "PASS: floorplan and scan targets"
