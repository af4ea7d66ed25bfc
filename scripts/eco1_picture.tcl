read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# WINDOW
# The cells that match the patterns and 10 um round them.
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
set count 0
foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $::env(PICTURE_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            set matched 1
        }
    }
    if {!$matched} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr count
}
if {$count == 0} {
    error "no cell matches $::env(PICTURE_CELLS)"
}
set margin [ord::microns_to_dbu 10]
set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
    [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
puts "PICTURE $count cells, window $area um"

# VIEW
# Signal wires and cells, the supply nets hidden, the matched cells selected.
set selections {}
foreach pattern $::env(PICTURE_CELLS) {
    append selections "select -name {$pattern} -type Inst\n"
}
gui::show [subst -nocommands {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    $selections
    save_image -area {$area} -width 1200 $::env(PICTURE_PNG)
}] false
