source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# Func mode with scan_en held, the tree built, and no driving cells, because
# write_timing_model adds the input driver's delay into every arc of the
# view and the chip's own drivers come on top of it.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# VIEWS
# One corner is loaded in each session (CORNERS on the command line). With
# both loaded, the fast view took the slow clock-to-output delays.
if {[llength $::env(CORNERS)] != 1} {
    error "write one corner a session, CORNERS is '$::env(CORNERS)'"
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xcc_engine_$::env(CORNERS) \
    $::env(RESULTS_DIR)/xcc_engine_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/xcc_engine.lef
}
