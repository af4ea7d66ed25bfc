set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

set scan_bands 8

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spread the pins of one edge evenly, south to north, on M4 tracks. The slots
# nearest the centres of the eight scan bands go to the scan pins, so that
# each chain runs straight across the block. The others keep the order of
# the list.
proc place_edge {x bottom height pins scan_pins} {
    set bands [llength $scan_pins]
    set count [expr {[llength $pins] + $bands}]
    set scan_slots {}
    for {set k 0} {$k < $bands} {incr k} {
        lappend scan_slots [expr {int(round(($k + 0.5) * $count / $bands - 0.5))}]
    }
    set next 0
    for {set slot 0} {$slot < $count} {incr slot} {
        set band [lsearch -exact $scan_slots $slot]
        if {$band >= 0} {
            set pin [lindex $scan_pins $band]
        } else {
            set pin [lindex $pins $next]
            incr next
        }
        set y [expr {$bottom + ($slot + 0.5) * $height / $count}]
        set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
    }
}

# WEST EDGE
# North and south abut the sibling engines and carry no pins.
set west_pins [concat \
    [lrange [bus s_axis_tdata 32] 0 15] \
    s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready \
    clk rst_n scan_en \
    [lrange [bus s_axis_tdata 32] 16 31]]
place_edge 0 $core_bottom $core_height $west_pins [bus scan_in $scan_bands]

# EAST EDGE
# APB in the south half, the result stream in the north half beside the
# running-sum macro.
set east_pins [concat \
    pclk presetn psel penable pwrite pready pslverr irq \
    [bus paddr 12] [bus pwdata 32] [bus prdata 32] \
    m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tdata 64]]
place_edge $die_right $core_bottom $core_height $east_pins [bus scan_out $scan_bands]
