set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# UNITS
# The merge, transform control, registers, reset tree, result stream and APB
# slave join no region. They are small and find their place between the
# regions by wire length, in the room that the port buffers also need.
#
# The transform units need more room than the transform zone has at the
# placer's target density, so their region also takes the channel of bank 3,
# whose logic then joins it and finds its macros by wire length.
set region_units {
    lane_0     u_lane_0
    lane_1     u_lane_1
    bank_0     u_bank_0
    bank_1     u_bank_1
    bank_2     u_bank_2
    transform  {u_fft u_sep u_bank_3}
    accumulate {u_div u_accum}
}

# MEMBERS
# Every cell of a unit carries the unit's path, because synthesis keeps the
# units as modules before it flattens them. A unit whose logic has lost its
# path would leave that logic outside the region, so that stops the run.
set unit_region {}
foreach {region units} $region_units {
    foreach unit $units {
        dict set unit_region $unit $region
    }
}
set members {}
set area {}
set logic_units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]]} continue
    set unit [lindex [split [$inst getName] ./] 0]
    if {![dict exists $unit_region $unit]} continue
    set region [dict get $unit_region $unit]
    dict lappend members $region $inst
    dict incr area $region [expr {[$master getWidth] * [$master getHeight]}]
    if {![$master isSequential]} {
        dict set logic_units $unit 1
    }
}
foreach unit [dict keys $unit_region] {
    if {![dict exists $logic_units $unit]} {
        error "no logic cell carries the path of $unit"
    }
}
dict for {region value} $area {
    dict set area $region [expr {$value / double($dbu) / $dbu}]
}

# MACROS
set bank_left {}
set bank_right {}
set spectrum ""
set sums ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {[regexp {^u_bank_(\d)[./]u_buf_[ab][./]} [$inst getName] -> bank]} {
        dict set bank_left $bank $left
        dict set bank_right $bank $right
    } elseif {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set spectrum $inst
    } elseif {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set sums [list $left [expr {[$box yMin] / double($dbu)}] $right]
    }
}
if {[dict size $bank_left] != 4 || $spectrum eq "" || $sums eq ""} {
    error "expected four bank columns, the spectrum buffer and the running-sum macro"
}
lassign $sums sums_left sums_bottom sums_right

# REGIONS
# Along x in data-flow order, each as wide as its members need. Every box is
# one rectangle, because the placer spreads a region's cells over the
# bounding box of its boundaries.

# Rows stop short of every macro by its keep-out, read here beside the first
# bank column.
set keepout 0.0
foreach row [$block getRows] {
    set gap [expr {[dict get $bank_left 0] - [[$row getBBox] xMax] / double($dbu)}]
    if {$gap >= 0 && $gap < 5} {
        set keepout [expr {max($keepout, $gap)}]
    }
}

# Bank logic sits in a strip of rows against the west face of its column,
# where the macro pins are, sized to fill half of it.
set strip_fill 0.5
foreach bank {0 1 2} {
    set width [expr {ceil([dict get $area bank_$bank] / ($strip_fill * $core_height) / $site_width) * $site_width}]
    set face [expr {[dict get $bank_left $bank] - $keepout}]
    dict set boxes bank_$bank [list [expr {$face - $width}] $core_bottom $face $core_top]
}

# The lanes stop one bank strip short of the first column, lane 0 in the
# south half beside the even pixel's pins and lane 1 in the north half. Forty
# sites along the west edge stay free for the pixel input and its port
# buffers.
set west_margin [expr {40 * $site_width}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set middle [expr {$core_bottom + round($core_height / $row_height / 2) * $row_height}]
set lanes_left [expr {$core_left + $west_margin}]
set lanes_right [lindex [dict get $boxes bank_0] 0]
dict set boxes lane_0 [list $lanes_left $core_bottom $lanes_right $middle]
dict set boxes lane_1 [list $lanes_left $middle $lanes_right $core_top]

# The transform region runs from the third bank column to the running-sum
# macro, over the channel and column of bank 3 and the spectrum buffer.
dict set boxes transform [list [dict get $bank_right 2] $core_bottom $sums_left $core_top]

# The divider and the accumulator sit east of the running-sum macro, whose
# pins face east, in a strip sized to fill half of it. East of them the
# result stream and the APB slave stay free beside their pins.
set accumulate_left [expr {$sums_right + $keepout}]
set width [expr {ceil([dict get $area accumulate] / ($strip_fill * $core_height) / $site_width) * $site_width}]
dict set boxes accumulate [list $accumulate_left $core_bottom [expr {$accumulate_left + $width}] $core_top]

# GROUPS
# The placer sees only a region's own fixed cells as obstacles, so a macro
# inside a region joins its group.
set report [open $::env(REPORTS_DIR)/3_3_regions.rpt w]
puts $report [format "%-11s %7s %7s %7s %7s %7s %9s %9s %6s" region x_from x_to y_from y_to cells cell_um2 free_um2 fill]
foreach {region units} $region_units {
    set box [dict get $boxes $region]
    lassign $box left bottom right top
    set db_box [lmap value $box {expr {round($value * $dbu)}}]
    set db_region [odb::dbRegion_create $block $region]
    odb::dbBox_create $db_region {*}$db_box
    $db_region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $db_region $region]
    foreach inst [dict get $members $region] {
        $group addInst $inst
    }

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        if {[$macro xMin] >= [lindex $db_box 0] && [$macro yMin] >= [lindex $db_box 1] &&
            [$macro xMax] <= [lindex $db_box 2] && [$macro yMax] <= [lindex $db_box 3]} {
            $group addInst $inst
        }
    }

    set free 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set overlap [expr {min($right, [$row_box xMax] / double($dbu)) - max($left, [$row_box xMin] / double($dbu))}]
        if {$overlap > 0 && [$row_box yMin] >= [lindex $db_box 1] && [$row_box yMax] <= [lindex $db_box 3]} {
            set free [expr {$free + $overlap * [$row_box dy] / double($dbu)}]
        }
    }

    set cells [llength [dict get $members $region]]
    puts $report [format "%-11s %7.1f %7.1f %7.1f %7.1f %7d %9.1f %9.1f %5.1f%%" \
        $region $left $right $bottom $top $cells [dict get $area $region] $free [expr {100.0 * [dict get $area $region] / $free}]]
}
close $report

# PLACEMENT
# The regions hold the units while the placer spreads the cells, until the
# cells outside them reach an overflow of 30%, by which the units have taken
# their places. The regions are then removed, and the placer goes on from
# there with its timing-driven and routability passes. Those passes add
# buffers, which join no region, so inside the regions they would be pushed
# away from their nets. The legalizer would treat every later repair and
# clock buffer the same way.
rename global_placement global_placement_unguided
proc global_placement {args} {
    set spread_args [lsearch -all -inline -not -regexp $args {^-(timing|routability)_driven$}]
    global_placement_unguided {*}$spread_args -overflow 0.3

    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }

    set resume_args [lsearch -all -inline -not -exact $args -force_center_initial_place]
    global_placement_unguided -skip_initial_place {*}$resume_args
}
