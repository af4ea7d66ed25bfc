foreach name {PROBE_ODB PROBE_SPEF PROBE_PORT PROBE_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set probe_mode $::env(PROBE_MODE)
if {$probe_mode ni {func shift}} {
    error "PROBE_MODE is func or shift, not $probe_mode"
}
set constraints constraints/$probe_mode.sdc
if {[info exists ::env(PROBE_SDC)] && $::env(PROBE_SDC) ne ""} {
    set constraints $::env(PROBE_SDC)
}
foreach path [list $::env(PROBE_ODB) $::env(PROBE_SPEF) $constraints] {
    if {![file readable $path]} {
        error "no file at $path"
    }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN
read_db $::env(PROBE_ODB)
set port [get_ports -quiet $::env(PROBE_PORT)]
if {[llength $port] != 1} {
    error "port '$::env(PROBE_PORT)' not found in $::env(PROBE_ODB)"
}
set port_name [get_full_name $port]
set direction [get_property $port direction]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(PROBE_SPEF)

# CONSTRAINTS
# Read as sign-off reads them, with the tree built and both switches unset.
# A stand-alone file from make handoff-sdc sets its own mode.
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(TIMING_VIEW)
set ::clock_tree_built 1
if {$constraints eq "constraints/$probe_mode.sdc"} {
    source $constraints
} else {
    read_sdc $constraints
}
if {$::mode ne $probe_mode} {
    error "$constraints is mode $::mode, PROBE_MODE is $probe_mode"
}
puts "PROBE tool OpenROAD [ord::openroad_version], OpenSTA [sta::version]"
puts "PROBE design $::env(PROBE_ODB), $::env(PROBE_SPEF), mode $probe_mode, constraints $constraints"

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return untimed
    }
    return [format "%.2f ps" $value]
}

proc arrival_text {pin transition} {
    set early [get_property $pin arrival_min_$transition]
    set late [get_property $pin arrival_max_$transition]
    if {abs($early) > 1e9 || abs($late) > 1e9} {
        return none
    }
    return [format "%.2f to %.2f ps" $early $late]
}

proc untimed_checks {} {
    set untimed 0
    set checks 0
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        foreach side {max min} {
            incr checks
            if {[slack_text [get_property $port slack_$side]] eq "untimed"} {
                incr untimed
            }
        }
    }
    return "$untimed of $checks port checks untimed"
}

# Setup and hold slack of the checks between the port and one register.
proc pair_slacks {port direction register} {
    set texts {}
    foreach {check delay} {setup max hold min} {
        if {$direction eq "output"} {
            set paths [find_timing_paths -from $register -to $port -path_delay $delay]
        } else {
            set paths [find_timing_paths -from $port -to $register -path_delay $delay]
        }
        set slack untimed
        if {[llength $paths]} {
            set slack [slack_text [get_property [lindex $paths 0] slack]]
        }
        lappend texts "$check $slack"
    }
    return [join $texts ", "]
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    return {}
}

# PORT
if {$direction eq "output"} {
    report_checks -to $port -path_delay min_max -unconstrained -format full_clock_expanded
} else {
    report_checks -from $port -path_delay min_max -unconstrained -format full_clock_expanded
}
puts "PROBE port $port_name ($direction): setup [slack_text [get_property $port slack_max]],\
    hold [slack_text [get_property $port slack_min]], [untimed_checks]"

# REGISTERS AT THE PORT
# The port's combinational cone is walked to the first clocked cells. A
# register counts only where the cone meets a data pin of it.
set register_names {}
foreach cell [all_registers -cells] {
    dict set register_names [get_full_name $cell] 1
}
set registers {}
set visited {}
set side [expr {$direction eq "output" ? "output" : "input"}]
set next [expr {$direction eq "output" ? "input" : "output"}]
set nets [get_nets $port_name]
while {[llength $nets] && [dict size $visited] < 5000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $visited $name]} {
            continue
        }
        dict set visited $name 1
        if {[dict exists $register_names $name]} {
            if {![get_property $pin is_clock]} {
                lappend registers $cell
            }
            continue
        }
        if {[llength [clock_input $cell]]} {
            continue
        }
        foreach other [get_pins -of_objects $cell -filter "direction == $next"] {
            lappend nets {*}[get_nets -quiet -of_objects $other]
        }
    }
}
if {![llength $registers]} {
    error "no register found in the cone of $port_name"
}

set gated {}
foreach register [lrange $registers 0 19] {
    set clock_pin [clock_input $register]
    report_arrival $clock_pin
    puts "PROBE register [get_full_name $register] ([get_property $register ref_name]):\
        [pair_slacks $port $direction $register], clock pin [get_property $clock_pin lib_pin_name]\
        rise [arrival_text $clock_pin rise], fall [arrival_text $clock_pin fall]"
    if {[arrival_text $clock_pin rise] eq "none"} {
        lappend gated $register
    }
}
puts "PROBE $port_name reaches [llength $registers] registers, [llength $gated] of the first 20 without a rising clock edge"

# CLOCK GATES
# The clock pin's net is followed back to the clock port through buffers
# and inverters. Every other cell on the way is a gate, passed through the
# input that has a timing arc to its output.
set probed [lindex [concat $gated $registers] 0]
set untimed_before [expr {[arrival_text [clock_input $probed] rise] eq "none"}]
set gates {}
set pin [clock_input $probed]
while {$pin ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
        break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {![$master is_buffer] && ![$master is_inverter]} {
        lappend gates [list $cell $driver]
    }
    set pin {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_timing_edges -from $input -to $driver]]} {
            set pin $input
            break
        }
    }
}
puts "PROBE the clock path of [get_full_name $probed] passes [llength $gates] gates"

set gate_pins {}
set dropped_rise 0
foreach entry $gates {
    lassign $entry cell output
    set input [clock_input $cell]
    set values {}
    foreach other [get_pins -of_objects $cell -filter "direction == input"] {
        lappend values "[get_property $other lib_pin_name] [lindex [sta::pin_sim_logic_value $other] 0]"
        if {$other ne $input} {
            lappend gate_pins $other
        }
    }
    report_edges -from $input -to $output
    puts "PROBE gate [get_full_name $cell] ([get_property $cell ref_name]): [join $values {, }],\
        [get_property $input lib_pin_name] rise [arrival_text $input rise],\
        [get_property $output lib_pin_name] rise [arrival_text $output rise], fall [arrival_text $output fall]"

    # One line for each arc set between the gate's clock pins.
    set rise_enabled 0
    foreach edge [get_timing_edges -from $input -to $output] {
        set condition [expr {[$edge cond] eq "" ? "unconditional" : "when [$edge cond]"}]
        set transitions [lsort -unique [lmap arc [$edge timing_arcs] {$arc to_edge_name}]]
        set state enabled
        if {[$edge is_disabled_constant]} {
            set held [lmap constant [$edge disabled_constant_pins] {get_property $constant lib_pin_name}]
            set state "disabled by constant ([join $held {, }])"
        } elseif {"rise" in $transitions} {
            set rise_enabled 1
        }
        puts "PROBE arc [get_full_name $cell] [get_property $input lib_pin_name] to\
            [get_property $output lib_pin_name], $condition: [join $transitions {, }], $state"
    }
    if {!$rise_enabled} {
        set dropped_rise 1
    }
}

# The changes below concern mode shift only.
if {$probe_mode eq "func"} {
    exit
}

# CHANGES
# Only the test enables of the gates above are freed. Every other load of
# scan_en keeps the 1 that the port's case value gave it.
set test_enable [get_ports scan_en]
set loads {}
set nets [get_nets [get_full_name $test_enable]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[[get_lib_cells -of_objects $cell] is_buffer]} {
            lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
            lappend loads $load
        }
    }
}
set freed {}
set held {}
foreach load $loads {
    if {$load in $gate_pins} {
        lappend freed $load
    } else {
        lappend held $load
    }
}
unset_case_analysis $test_enable
set_case_analysis 1 $held

if {$direction eq "output"} {
    report_checks -from $probed -to $port -path_delay min_max -format full_clock_expanded
} else {
    report_checks -from $port -to $probed -path_delay min_max -format full_clock_expanded
}
set gate_free [pair_slacks $port $direction $probed]
puts "PROBE change: test enable freed at [join [lmap pin $freed {get_full_name $pin}] {, }],\
    [llength $held] other loads of scan_en held at 1: [get_full_name $probed] $gate_free, [untimed_checks]"

unset_case_analysis $held
puts "PROBE change: scan_en left free: [get_full_name $probed] [pair_slacks $port $direction $probed],\
    [untimed_checks]"

# FINDING
set probed_name [get_full_name $probed]
if {!$untimed_before} {
    puts "PROBE finding: $probed_name has a rising clock edge in mode shift, so its checks are timed"
} elseif {$dropped_rise && ![string match "*untimed*" $gate_free]} {
    puts "PROBE finding: OpenSTA [sta::version] disables the unconditional clock arc of a gate while\
        a conditional arc between the same pins is true. With SE at 1 the true arc has a falling\
        transition only, so no rising edge reaches $probed_name. Its checks are timed once the\
        gate's SE alone is freed, so the cause is the tool's handling of the kit's clock gate\
        Liberty, not the constraints."
} else {
    puts "PROBE finding: the untimed checks of $probed_name are not explained by a held clock gate"
}
