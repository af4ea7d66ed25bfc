set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

lassign $::env(FLOORPLAN_ZONES) input_start banks_start transform_start accumulate_start zones_end
foreach edge {banks_start transform_start accumulate_start} {
    set $edge [expr {$core_left + $core_width * [set $edge] / double($zones_end)}]
}
set banks_end $transform_start
set transform_end $accumulate_start

# Macro lower-left corners go on the site grid.
proc site_x {x left} {
    return [expr {$left + floor(($x - $left) / 0.054 + 1e-6) * 0.054}]
}

# place_macro checks a turned macro against its upright size, so the macros
# are placed in odb.
proc place {inst x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Every macro is flush with the north or south core edge, because rows
# under 14 um beside a macro get no taps.

# BANK BUFFERS
# Four columns, each with its bank logic in the channel west of the macros.
# Buffer A against the north edge (R0), buffer B against the south edge (MX),
# so both have their pins on the west side.
set column_pitch [expr {($banks_end - $banks_start) / 4.0}]
set bank_buffers [macros_of fakeregfile_128x64]
if {[llength $bank_buffers] != 8} {
    error "expected 8 fakeregfile_128x64 bank buffers, found [llength $bank_buffers]"
}
foreach inst $bank_buffers {
    set name [$inst getName]
    if {![regexp {u_bank_(\d+)[./]u_buf_([ab])[./]} $name -> bank side]} {
        error "bank buffer $name does not follow u_bank_N/u_buf_a|b/u_ram"
    }
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [site_x [expr {$banks_start + ($bank + 1) * $column_pitch - $width}] $core_left]
    if {$side eq "a"} {
        place $inst $x [expr {$core_top - $height}] R0
    } else {
        place $inst $x $core_bottom MX
    }
}

# SPECTRUM BUFFER
# Against the south edge in the middle of the transform zone, pins west.
set spectrum [macros_of fakeregfile_64x64]
if {[llength $spectrum] != 1} {
    error "expected one fakeregfile_64x64, found [llength $spectrum]"
}
set master [$spectrum getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set x [site_x [expr {($transform_start + $transform_end - $width) / 2}] $core_left]
place $spectrum $x $core_bottom MX

# RUNNING SUMS
# The 256x256 is taller than the north half of the strip, so it is turned
# (R90), 84 um wide and 33.25 um tall, against the north edge at the start of
# the accumulate zone. Its pins then face south into the core.
set sums [macros_of fakeram7_256x256]
if {[llength $sums] != 1} {
    error "expected one fakeram7_256x256, found [llength $sums]"
}
set master [$sums getMaster]
set turned_width [expr {[$master getHeight] / double($dbu)}]
set turned_height [expr {[$master getWidth] / double($dbu)}]
set x [site_x [expr {min($accumulate_start, $core_right - $turned_width)}] $core_left]
place $sums $x [expr {$core_top - $turned_height}] R90

# Turned, its M4 pin squares sit along the south edge and are reached from
# M5, so the macro moves east onto the M5 track grid. Off the grid, the
# router found no access point for one pin (DRT-0073, run r05).
set m5_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_tracks getGridPatternX 0] track_origin track_count track_step
lassign [[$sums findITerm {rd_out[0]}] getAvgXY] - pin_x
set shift [expr {($track_origin - $pin_x) % $track_step}]
$sums setPlacementStatus PLACED
$sums setLocation [expr {[lindex [$sums getLocation] 0] + $shift}] [lindex [$sums getLocation] 1]
$sums setPlacementStatus FIRM

# Every macro is placed above, and rtl_macro_placer, which the flow runs next,
# rejects the 256x256 by its upright height (MPL-0006), so it is skipped.
proc rtl_macro_placer {args} {
    puts "Macros placed by flow/macros.tcl, rtl_macro_placer skipped."
}
