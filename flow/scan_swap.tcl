# The platform bars SDF* from mapping and the stock scan_replace crashes on this kit, so every
# plain flop is rebuilt here as the SDFH of the same drive. SDFH has only QN, like DFFHQN, so the
# functional polarity is unchanged. Until the chains are stitched each SI reads its own QN.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# plain flops
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_} $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        utl::error FLW 902 "[$inst getName] is a $master, which has no SDFH twin"
    }
}

# swap
set swapped 0
foreach inst $flops {
    regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "SDFHx${drive}_ASAP7_75t_${flavour} is not loaded"
    }

    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_qn"]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm QN] connect $output
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $output
    incr swapped
}

# storage clock gates open in shift mode
set test_mode [[$block findBTerm test_mode] getNet]
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set tie [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $test_mode
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        set tie_inst [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $tie
    }
    incr joined
}
utl::info FLW 906 "scan swap: $joined storage clock gates take test_mode"

set remaining 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr remaining
    }
}
if {$remaining > 0} {
    utl::error FLW 904 "$remaining plain flops remain after the scan swap"
}
utl::info FLW 905 "scan swap: $swapped flops rebuilt as SDFH"
