# Writes one line per placed instance: unit, x, y, width, height in um.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]
set die [$block getDieArea]
puts $out "die [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]"
foreach inst [$block getInsts] {
    set name [string map {. /} [$inst getName]]
    set unit [lindex [split $name /] 0]
    if {[[$inst getMaster] isBlock]} {
        set unit macro
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box getDX] / 1000.0}] [expr {[$box getDY] / 1000.0}]]
}
close $out
