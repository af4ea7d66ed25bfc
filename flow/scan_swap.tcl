set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

# SCAN FLOPS
# scan_replace fails on ASAP7, so every flop is rebuilt in odb as the SDFH of
# its size and Vt. SDFH has only QN, like the DFFHQN that synthesis maps to,
# so D, CLK and QN keep their nets. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} continue
    if {[string match SDFH* $master_name]} continue
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        error "$name is a $master_name, which has no scan equivalent"
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "Swapped $swapped flops to SDFH scan flops."

# The crossing exceptions name pins of the flops just rebuilt, which STA has
# now dropped from them. The next steps get the constraints as written, read
# again against the scan netlist.
proc orfs_write_sdc {output_file} {
    exec cp $::env(FUNC_SDC_FILE) $output_file
}
