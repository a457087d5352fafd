foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# wires
# Every signal wire is removed and the whole design is routed again from its guides, which
# global_route -end_incremental wrote for the changed nets and kept for the rest. With the
# unchanged nets' wires kept, run r12's route stopped twice in its third pass on pins of untouched
# nets without an access point (DRT-1231), each time after an hour; from the guides alone, run
# r11's ECO route was clean after 152 minutes.
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr open_nets
    }
}
utl::info FLW 949 "$open_nets nets without wires"
# nothing to route: the repair changed no net
if {$open_nets == 0} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    write_db $::env(ECO_OUTPUT)
    exit
}
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
utl::info FLW 947 "wires of $removed nets removed before detailed routing"

# detailed routing
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 944 "nets are left unrouted after the ECO"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_OUTPUT)
