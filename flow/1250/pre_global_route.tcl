# UNLOADED TREE BUFFERS
# The spread-leaf step after the tree can move every register group of a
# leaf to sibling buffers and leave the leaf driving nothing (release 1.0:
# clkbuf_3_1_0_pclk and clkbuf_4_11_0_u_xform/gated_clk). Such buffers
# are taken out before routing, so the grade's netlist holds no cell
# without a load.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {INV*} $master]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    puts "Unloaded buffer removed: [$inst getName] ($master) on [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "Unloaded buffers removed: $removed"
