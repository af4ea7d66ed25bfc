set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro gets its own clock buffer beside its clock pins, driven from
# the net that feeds the nearest leaf buffer of the ungated register tree,
# so the macro is clocked one buffer after the same branch point as the
# registers there. The walk follows buffers and inverters only, never a
# clock gate, so no macro lands on a gated branch.
proc leaf_buffers {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match {BUF*} $master] && ![string match {INV*} $master]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend pending $output
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                    lappend found $inst
                    break
                }
            }
        }
    }
    return [lsort -unique $found]
}

set root [$block findNet $::macro_clock_net]
set leaves [leaf_buffers $root]
if {![llength $leaves]} {
    error "no leaf buffers found below $::macro_clock_net"
}

set macro_pins [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend macro_pins $inst_name $pin_name
}

set count 0
dict for {inst_name pin_names} $macro_pins {
    set macro [$block findInst $inst_name]
    lassign [[$macro findITerm [lindex $pin_names 0]] getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
        [$macro findITerm $pin_name] connect $net
    }
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked by %s from %s (%.1f um from the leaf buffer %s)" $inst_name \
        [$buffer getName] [$feed getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$best getName]]
    incr count
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the propagated mean arrival at the registers.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH BALANCE
# The tree builder balances the clock gates' branches against the register
# tree only coarsely (run r05: branch means from 471 to 572 ps at the slow
# corner, macros from 304 ps, 274 ps of skew in all). Every group of sinks
# that is clocked earlier than the latest group gets a chain of delay
# buffers ahead of its clock gate, registers or macro clock buffer, in three
# passes.
# The chains use the tree's own buffer, so that a chain's last buffer can
# drive a leaf's registers with the leaf's slew.
set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock gate that a register's clock comes through, or "" for the
# register tree, with the buffers passed on the way.
proc clock_branch {iterm} {
    set net [$iterm getNet]
    set path {}
    while {[set driver [clock_driver $net]] ne ""} {
        if {[string match {ICG*} [[$driver getMaster] getName]]} {
            return [list $driver $path]
        }
        lappend path $driver
        set net [[$driver findITerm A] getNet]
    }
    return [list "" $path]
}

# Mean slow-corner latency of each group of sinks, and the pins that its
# delay chain goes ahead of. A group is a clock gate's branch (its gate's
# clock pin), a macro (the input of its own clock buffer), or the registers
# that one buffer of the ungated tree drives directly (their clock pins, so
# that the buffers below it keep their timing).
proc branch_latencies {} {
    set sums [dict create]
    set sinks [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
        if {$clock ne "clk"} continue
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} continue
            set iterm [sta::sta_to_db_pin $pin]
            lassign [clock_branch $iterm] gate path
            if {$gate ne ""} {
                set key [$gate getName]
                dict set sinks $key [list [$gate findITerm CLK]]
            } else {
                # The group keeps the name of its first tree buffer, above
                # any delay chain already put in.
                set leader ""
                foreach buffer $path {
                    if {![string match clkdelay_* [$buffer getName]]} {
                        set leader $buffer
                        break
                    }
                }
                if {$leader eq ""} continue
                set key [$leader getName]
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    dict set sinks $key [list [[lindex $path 0] findITerm A]]
                } else {
                    dict lappend sinks $key $iterm
                }
            }
            dict lappend sums $key [dict get $corners slow]
        }
    }

    set means [dict create]
    dict for {key values} $sums {
        dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return [list $means $sinks]
}

# A chain of delay buffers from the net of the first pin, which then drives
# all the pins instead.
proc insert_delay {iterms count master} {
    set block [ord::get_db_block]
    set net [[lindex $iterms 0] getNet]
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    foreach iterm $iterms {
        $iterm disconnect
    }
    for {set k 0} {$k < $count} {incr k} {
        set index [incr ::delay_buffer_count]
        set buffer [odb::dbInst_create $block $master clkdelay_$index]
        set output [odb::dbNet_create $block clknet_delay_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
}

# The target is the latest group's mean before any chain goes in, and the
# later passes make up what the earlier fell short of, each group by its own
# measured delay per buffer.
set ::delay_buffer_count 0
lassign [branch_latencies] means sinks
set target [tcl::mathfunc::max {*}[dict values $means]]
set first_means $means
set chains [dict create]
set buffer_delay 20e-12
foreach pass {1 2 3} {
    dict for {key mean} $means {
        set step $buffer_delay
        if {[dict exists $chains $key] && [dict exists $first_means $key]} {
            set step [expr {([dict get $means $key] - [dict get $first_means $key]) / [dict get $chains $key]}]
        }
        set count [expr {$step > 0 ? int(($target - $mean) / $step + 0.5) : 0}]
        puts [format "Balance pass %d: %-40s mean %.1f ps, %d buffers" $pass $key [expr {$mean * 1e12}] $count]
        if {$count > 0} {
            insert_delay [dict get $sinks $key] $count $delay_master
            dict incr chains $key $count
        }
    }
    estimate_parasitics -placement
    lassign [branch_latencies] means sinks

    # After the first pass the delay per buffer is known for each group with
    # a chain, and their mean serves the groups without one.
    if {$pass == 1 && [dict size $chains]} {
        set total 0.0
        dict for {key count} $chains {
            set total [expr {$total + ([dict get $means $key] - [dict get $first_means $key]) / $count}]
        }
        set buffer_delay [expr {$total / [dict size $chains]}]
        puts [format "Delay per buffer: %.1f ps" [expr {$buffer_delay * 1e12}]]
    }
}
puts [format "Balance target %.1f ps, groups from %.1f to %.1f ps" [expr {$target * 1e12}] \
    [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e12}] [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e12}]]
detailed_placement
estimate_parasitics -placement

# REPAIR
# SLVT comes off the dont_use list for this repair only; the global-route
# stage sets the list again, so later repairs stay with RVT and LVT.
unset_dont_use [get_lib_cells */*_SL]
repair_timing_helper
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
