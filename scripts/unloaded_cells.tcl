if {![info exists ::env(UNLOADED_ODB)]} {
    error "UNLOADED_ODB is not set"
}
if {![file readable $::env(UNLOADED_ODB)]} {
    puts "FAIL: no database at $::env(UNLOADED_ODB)"
    error "no database to check"
}
read_db $::env(UNLOADED_ODB)
set block [ord::get_db_block]

# STANDARD CELLS
# Macros are left out, since an SRAM may leave read bits unused. Fill,
# taps, decaps and other physical-only cells have no signal output and are
# never counted.
set checked 0
set dummy_loads 0
set unloaded {}

# Spare cells, whose outputs are open by design, are left out by name alone
# where UNLOADED_EXCLUDE gives their pattern.
set exclude [expr {[info exists ::env(UNLOADED_EXCLUDE)] ? $::env(UNLOADED_EXCLUDE) : ""}]
set excluded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    if {$exclude ne "" && [string match $exclude [$inst getName]]} {
        incr excluded
        continue
    }
    set outputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        lappend outputs $iterm
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            set loaded 1
        }
        foreach other [$net getITerms] {
            if {$other ne $iterm && [$other isInputSignal]} {
                set loaded 1
            }
        }
    }
    if {![llength $outputs]} {
        continue
    }

    # The tree builder's dummy loads (clkload*) hang on a clock net with
    # their output left unconnected. They exist only to balance the net's
    # load, so they are exempt. A tree buffer whose output net lost its sinks
    # is not.
    if {!$loaded} {
        set open 1
        foreach iterm $outputs {
            if {[$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        set clock 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK")} {
                set clock 0
            }
        }
        if {$open && $clock} {
            incr dummy_loads
            continue
        }
    }

    incr checked
    if {!$loaded} {
        lappend unloaded [list [$inst getName] [$master getName] [lmap iterm $outputs {[$iterm getMTerm] getName}]]
    }
}
puts "UNLOADED CELLS: $dummy_loads dummy loads of the clock tree exempt"
if {$exclude ne ""} {
    puts "UNLOADED CELLS: $excluded cells matching $exclude left out"
}

# RESULT
if {[llength $unloaded]} {
    foreach entry [lrange $unloaded 0 19] {
        lassign $entry name master pins
        puts "FAIL: $name ($master), output [join $pins {, }] drives no input pin or port"
    }
    puts "UNLOADED CELLS FAIL: [llength $unloaded] of $checked cells drive no input pin or port"
    error "[llength $unloaded] unloaded cells in $::env(UNLOADED_ODB)"
}
puts "UNLOADED CELLS PASS: $checked cells checked"
