# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the registers that feed them and cost hundreds of hold buffers.
# Their clock pins are taken off the clock net here and hung on the register
# tree's nearest leaf once the tree is built (flow/post_cts.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_net [$clock_net getName]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}

# Eight two-port bank buffers and the spectrum buffer with a read and a
# write clock each, and the single-port running-sum macro.
if {[llength $::macro_clock_pins] != 19} {
    error "expected 19 macro clock pins on $::macro_clock_net, found [llength $::macro_clock_pins]"
}
puts "Macro clock pins held off the tree: [llength $::macro_clock_pins]"
