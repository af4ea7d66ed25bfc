# Standard cells with their centres, and every pin of each spare cell with
# its net, the net's driver and its other loads.
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SPARE_DUMP) w]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    puts $out [format "cell %s %s %.3f %.3f %s" [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [$inst getOrient]]
    if {![string match spare_* [$inst getName]]} continue

    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts $out "pin [$inst getName] [$mterm getName] [$mterm getIoType] - - 0"
            continue
        }
        set driver -
        set loads {}
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
            } else {
                lappend loads [[$other getInst] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads port:[$bterm getName]
        }
        puts $out "pin [$inst getName] [$mterm getName] [$mterm getIoType] [$net getName] $driver [llength $loads] [join $loads ,]"
    }
}
close $out
