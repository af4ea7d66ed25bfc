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
    puts [format "ECO1 %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $label \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    return [list $setup $hold]
}

slack_summary "before"
set block [ord::get_db_block]
set db [ord::get_db]
set results [file join [file dirname $::env(RESULTS_DIR)] eco1]
file mkdir $results

# CONES OF THE PATCHED RTL
# eco/cone_patch.py lists the cells of each changed register's fan-in cone
# in the resynthesized netlist, with the nets that they read from the
# release database: a register's QN, or a net that enters core_regs.
source $::env(ECO1_CONES)
puts "ECO1: $eco_cell_count cells in the cones of [llength $eco_registers] registers"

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
set old_insts [dict create]
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [[$inst getMaster] getName]
}
set old_nets [dict create]
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
}
global_route -start_incremental

# NEW REGISTERS
# A register that release 1.0 lacks becomes the scan flop of its size and
# Vt, as the scan swap makes every other flop. Clock, scan enable and chain
# place come after placement.
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master
    if {[$block findInst $name] ne "NULL"} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        error "ECO1: register $name maps to $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    set net [odb::dbNet_create $block "[string map {{$} _} $name]_QN"]
    [$inst findITerm QN] connect $net
    lappend new_registers $inst
    puts "ECO1: new register $name, SDFHx${size}_ASAP7_75t_$vt"
}

proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        db {
            set net [$block findNet $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO1: no register $name in the database"
            }
            set net [[$inst findITerm $pin] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "ECO1: no net for $reference"
    }
    if {$kind ne "new" && [dict exists $::eco_taps [$net getName]]} {
        set net [$block findNet [dict get $::eco_taps [$net getName]]]
    }
    return $net
}

# TAPS ON RELEASE NETS
# A net of release 1.0 that the cones read is often buffered, and its
# buffered copies carry the same value. The cones read the copy nearest to
# core_regs among those whose driver has 50 ps of setup slack or more (else
# the copy with the most), so the new loads stay off the read mux's address
# paths. Read at their sources, the new loads took the read path of
# ack_rdata[12] from +13.4 to -21.2 ps at SS after the route, 13 ps of it
# on u_regs/cmd_addr[0].
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies] && $index < 16} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^BUF} [$master getName]]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
                lappend copies $output
            }
        }
    }
    return $copies
}

proc driver_slack {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set pins [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction==output"]
    if {[llength $pins] != 1} {
        return ""
    }
    return [get_property $pins slack_max]
}

lassign [[$block findInst {u_regs/irq$_SDFF_PP0_}] getLocation] anchor_x anchor_y
set ::eco_taps [dict create]
foreach entry $eco_pins {
    set reference [lindex $entry 2]
    if {[lindex $reference 0] eq "new"} continue
    set source [eco_net $reference]
    if {[dict exists $::eco_taps [$source getName]]} continue
    set best $source
    set best_slack [driver_slack $source]
    set best_distance 1e18
    foreach copy [lrange [buffered_copies $source] 1 end] {
        set slack [driver_slack $copy]
        if {$slack eq ""} continue
        lassign [[[$copy getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$best_slack eq "" || ($slack >= 50 && ($best_slack < 50 || $distance < $best_distance))
            || ($best_slack < 50 && $slack > $best_slack)} {
            set best $copy
            set best_slack $slack
            set best_distance $distance
        }
    }
    dict set ::eco_taps [$source getName] [$best getName]
    if {$best ne $source} {
        puts [format "ECO1: %s read at its copy %s (driver slack %.1f ps, %.1f um from u_regs/irq)" [$source getName] \
            [$best getName] $best_slack [ord::dbu_to_microns [expr {int($best_distance)}]]]
    }
}

# NEW CELLS
set old_net_loads [dict create]
foreach entry $eco_cells {
    lassign $entry name master
    odb::dbInst_create $block [$db findMaster $master] $name
}
foreach entry $eco_pins {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO1: no pin $pin on $name"
    }
    $iterm connect [eco_net $reference]
    if {[lindex $reference 0] ne "new"} {
        dict lappend old_net_loads [[$iterm getNet] getName] $iterm
    }
}

# LOADS ON RELEASE NETS
# Where the cones read a net of release 1.0 at two pins or more, one buffer
# takes those pins, so that the old driver sees one new input. Without it
# the new pins on u_regs/cmd_addr[1] cost its read paths 5 ps at SS.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set isolated 0
dict for {name iterms} $old_net_loads {
    if {[llength $iterms] < 2} continue
    set buffer [odb::dbInst_create $block $buffer_master u_regs/eco1_load_$isolated]
    set output [odb::dbNet_create $block u_regs/eco1_load_${isolated}_net]
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    incr isolated
}
puts "ECO1: $isolated load buffers on release nets that the cones read at two pins or more"

# CHANGED NEXT STATE
# The old D net keeps its driver, so gates that fed only the replaced cones
# stay in place with no load: no cell of release 1.0 is removed.
foreach entry $eco_registers {
    lassign $entry name master reference
    set iterm [[$block findInst $name] findITerm D]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [eco_net $reference]
    puts "ECO1: $name D now from [[$iterm getNet] getName]"
}

# INITIAL PLACES
# Each new cell starts at the mean of the cells that share its nets, the
# placed ones fixed, which pulls every cone toward its registers and the
# nets that it reads.
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
        lappend new_insts $inst
    }
}
set places [dict create]
set box [[$block findInst {u_regs/irq$_SDFF_PP0_}] getBBox]
foreach inst $new_insts {
    dict set places [$inst getName] [list [$box xMin] [$box yMin]]
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $places $name]} {
                    lassign [dict get $places $name] x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# CLOCK LEAVES
# A new register must see every clk edge, as every register of core_regs
# does, so its leaf must reach the clk port through buffers and inverters
# only. A leaf behind a clock gate would lose events and clears while the
# gate is shut.
proc ungated_leaf {leaf} {
    set net $leaf
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [lindex $inputs 0]
    }
}
foreach name {{u_regs/irq$_SDFF_PP0_} {u_accum/gather\[0\].u_gate_corr_lane.u_icg}} pin {CLK GCLK} expected {1 0} {
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if {[ungated_leaf $net] != $expected} {
        error "ECO1: the clock trace gives [ungated_leaf $net] for [$net getName], expected $expected"
    }
}

# CLOCK, SCAN ENABLE AND CHAINS
# Each new flop goes into the chain ahead of the nearest clk flop on an
# ungated leaf whose own predecessor is a clk flop too, in a chain that is
# a flop short, so that the eight chains stay within one flop of each
# other. It takes that flop's leaf, scan enable and SI net, so the shift
# path into the old flop keeps its skew. On the leaf of u_regs/irq the new
# flop of chain 2 missed hold into its successor by 4.6 ps at FF, 61 ps of
# skew. The chain order file follows.
set chains {}
set stream [open $::env(ECO1_CHAINS_IN)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} continue
    lappend chains $line
}
close $stream
set flops_in_chain [dict create]
foreach line $chains {
    lassign [split $line " "] chain position name clock
    if {$clock ne "latch"} {
        dict incr flops_in_chain $chain
    }
}

foreach register $new_registers {
    lassign [$register getLocation] x y
    set shortest [tcl::mathfunc::min {*}[dict values $flops_in_chain]]
    set best ""
    set best_distance 1e18
    set previous_clock ""
    set previous_chain ""
    foreach line $chains {
        lassign [split $line " "] chain position name clock
        set usable [expr {$clock eq "clk" && $previous_clock eq "clk" && $previous_chain eq $chain
                          && [dict get $flops_in_chain $chain] == $shortest}]
        set previous_clock $clock
        set previous_chain $chain
        if {!$usable} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO1: chain entry $name not in the database"
        }
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance && [ungated_leaf [[$inst findITerm CLK] getNet]]} {
            set best_distance $distance
            set best $line
        }
    }
    if {$best eq ""} {
        error "ECO1: no chain place for [$register getName]"
    }
    lassign [split $best " "] chain position name clock
    set successor [$block findInst $name]
    [$register findITerm CLK] connect [[$successor findITerm CLK] getNet]
    [$register findITerm SE] connect [[$successor findITerm SE] getNet]
    set scan_in [[$successor findITerm SI] getNet]
    [$successor findITerm SI] disconnect
    [$register findITerm SI] connect $scan_in
    [$successor findITerm SI] connect [[$register findITerm QN] getNet]
    puts [format "ECO1: %s in chain %d ahead of %s (%.1f um away), clock leaf %s" [$register getName] $chain $name \
        [ord::dbu_to_microns $best_distance] [[[$register findITerm CLK] getNet] getName]]

    set renumbered {}
    foreach line $chains {
        lassign [split $line " "] entry_chain entry_position entry_name entry_clock
        if {$line eq $best} {
            lappend renumbered "$chain $position [$register getName] clk"
        }
        if {$entry_chain == $chain && $entry_position ne "-" && $entry_position >= $position} {
            set line "$entry_chain [expr {$entry_position + 1}] $entry_name $entry_clock"
        }
        lappend renumbered $line
    }
    set chains $renumbered
    dict incr flops_in_chain $chain
}
set stream [open $::env(ECO1_CHAINS_OUT) w]
puts $stream "# chain position instance clock (every stage inverts, SI to QN)"
foreach line $chains {
    puts $stream $line
}
close $stream
puts "ECO1: flops per chain [dict values $flops_in_chain]"

# LEGALIZATION
# Every cell of release 1.0 is locked, so only the new cells move into free
# sites.
proc legalize_new {old_insts} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_new $old_insts
set displacement 0.0
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    lassign [$inst getLocation] px py
    set displacement [expr {max($displacement, abs($px - $x) + abs($py - $y))}]
}
puts [format "ECO1: %d new cells placed, largest move from the initial place %.1f um" [llength $new_insts] \
    [ord::dbu_to_microns [expr {int($displacement)}]]]

# REPAIR OF THE NEW NETS
# Every cell and net of release 1.0 is dont_touch, so the repair can size
# only new cells and buffer only new nets. Old nets that gained loads are
# left to their drivers and judged at sign-off.
foreach net [$block getNets] {
    if {[dict exists $old_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
estimate_parasitics -placement
slack_summary "after placement, placement parasitics"

# Setup gets 20 ps of margin, since the new wires are judged on placement
# estimates, and hold the 6 ps of the release's own ECO.
repair_design -verbose
repair_timing -setup -hold -setup_margin 20 -hold_margin 6 -verbose
legalize_new $old_insts
slack_summary "after repair, placement parasitics"

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# INCREMENTAL ROUTE
set rerouted 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO1: $rerouted nets to route"
if {[env_var_equals ECO1_STOP_BEFORE_ROUTE 1]} {
    write_db $results/eco1_placed.odb
    puts "ECO1: stopped before routing (ECO1_STOP_BEFORE_ROUTE)"
    exit
}
global_route -end_incremental

# The tree's double-spacing rules come off, as in the release's own ECO
# stage, so that the router does not rip up finished clock wires.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The router can stop on a pin without an access point (DRT-1231). The
# wires of that cell's nets are then removed and the route runs again. A new
# cell that stops it twice moves two sites and is legalized; a cell of
# release 1.0 never moves, so a second stop on one fails the stage.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
set stopped_cells [dict create]
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt > 3 || [llength $pins] == 0} {
        error "ECO1: detailed route failed: $message"
    }
    set moved {}
    foreach {line pin} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
        }
        if {$inst eq "NULL"} {
            error "ECO1: no instance for pin $pin"
        }
        set name [$inst getName]
        if {[dict exists $stopped_cells $name]} {
            if {[dict exists $old_insts $name]} {
                error "ECO1: DRT-1231 twice on $pin, a cell of release 1.0"
            }
            lappend moved $inst
        }
        dict set stopped_cells $name 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "ECO1: wires of $name removed after DRT-1231 on $pin"
    }
    if {[llength $moved] > 0} {
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        set before_move [net_signatures]
        global_route -start_incremental
        foreach inst $moved {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 2 * $site_width}] $y
            puts "ECO1: [$inst getName] moved two sites after a second DRT-1231"
        }
        legalize_new $old_insts
        dict for {name pins} [net_signatures] {
            if {[dict exists $before_move $name] && [dict get $before_move $name] eq $pins} continue
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
    }
}
if {![regexp {.*Number of violations = ([0-9]+)} $route_log -> router_violations]} {
    error "ECO1: no violation count in the detailed route log"
}
set summary [open $::env(REPORTS_DIR)/8_eco1_route.txt w]
puts $summary "router violations $router_violations"
close $summary
puts "ECO1: router violations after the route: $router_violations"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

# EXTRACTION
# The routed design is extracted for the setup fix that follows
# (eco/eco1_setup.tcl). Extraction drops the router's patches from the
# database in memory, so the database is written first and never after.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco1_routed.spef
foreach scene [sta::scenes] {
    read_spef -corner $scene $results/eco1_routed.spef
}
slack_summary "after the route, extracted"
