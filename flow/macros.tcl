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
# Upright and mirrored (MY) at the start of the accumulate zone, against the
# north edge, with its pins on its east side facing the divider, the
# accumulator and the result stream. The frozen core is 85.6 um tall, so the
# 84 um macro fits upright. Turned (R90), one pin square sits 24 nm from
# the end of a VSS bar and can be reached only along M4's non-preferred
# direction, and the router found no access point for it (DRT-0073, runs
# r05 and r06).
set sums [macros_of fakeram7_256x256]
if {[llength $sums] != 1} {
    error "expected one fakeram7_256x256, found [llength $sums]"
}
set master [$sums getMaster]
set height [expr {[$master getHeight] / double($dbu)}]
if {$height > $core_top - $core_bottom} {
    error "the running-sum macro ($height um) is taller than the core"
}
set x [site_x $accumulate_start $core_left]
place $sums $x [expr {$core_top - $height}] MY

# TRACK ALIGNMENT
# A macro's pins carry the track offset inside the macro, so its origin must
# sit on the routing grid or its pins fall between tracks. Off the grid by
# 6 nm, every bank buffer's pins on M4 had no path out (DRT-0255, run r07).
# Each macro moves by less than one pitch: down on the north edge, up on the
# south edge, and west, onto the M4 rows and the M5 columns.
set m4_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m5_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m4_tracks getGridPatternY 0] row_origin row_count row_step
lassign [$m5_tracks getGridPatternX 0] column_origin column_count column_step
foreach inst [concat $bank_buffers $spectrum $sums] {
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin $iterm
            break
        }
    }
    lassign [$pin getAvgXY] - pin_x pin_y
    lassign [$inst getLocation] x y
    set up [expr {($row_origin - $pin_y) % $row_step}]
    if {[$inst getOrient] eq "MX"} {
        set y [expr {$y + $up}]
    } else {
        set y [expr {$y - ($row_step - $up) % $row_step}]
    }
    set x [expr {$x - ($pin_x - $column_origin) % $column_step}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Every macro is placed above, and rtl_macro_placer, which the flow runs next,
# rejects the 256x256 by its upright height (MPL-0006), so it is skipped.
proc rtl_macro_placer {args} {
    puts "Macros placed by flow/macros.tcl, rtl_macro_placer skipped."
}
