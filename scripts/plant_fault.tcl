source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FAULT_ODB)

set block [ord::get_db_block]
set fault $::env(FAULT)

# Each fault makes a copy that the project's own checks must reject.
switch -- $fault {
    scan_bypass {
        # The flop at position 700 of chain 3 takes its predecessor's scan
        # input, which leaves the chain one flop short.
        set net [[$block findBTerm "scan_in\[3\]"] getNet]
        set flops {}
        while {[llength $flops] < 701} {
            set next ""
            foreach term [$net getITerms] {
                if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI"} {
                    set next [$term getInst]
                }
            }
            if {$next eq ""} {
                error "chain 3 ends after [llength $flops] flops"
            }
            lappend flops $next
            set net [[$next findITerm QN] getNet]
        }
        set victim [lindex $flops end]
        set bypass [[[lindex $flops end-1] findITerm SI] getNet]
        set term [$victim findITerm SI]
        $term disconnect
        $term connect $bypass
        puts "Fault: [$victim getName]/SI moved to net [$bypass getName]"
    }
    reset_open {
        # The output of the core reset synchronizer is left undriven.
        set victim [$block findInst {u_reset.u_sync_core.stable$_DFF_P_}]
        if {$victim eq "NULL"} {
            error "no output flop of the core reset synchronizer"
        }
        [$victim findITerm QN] disconnect
        puts "Fault: [$victim getName]/QN left open"
    }
    slvt_swap {
        # Every other RVT or LVT cell that has an SLVT twin is swapped to it.
        set db [ord::get_db]
        set swapped 0
        set visited 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin eq "NULL" || [incr visited] % 2} continue
            $inst swapMaster $twin
            incr swapped
        }
        puts "Fault: $swapped cells swapped to SLVT"
    }
    default {
        error "unknown fault $fault"
    }
}

if {[file extension $::env(FAULT_OUT)] eq ".odb"} {
    write_db $::env(FAULT_OUT)
} else {
    write_verilog -remove_cells [find_physical_only_masters] $::env(FAULT_OUT)
}
