foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# detailed routing
# The repair sessions remove the wires of the nets that they changed and keep the others as
# routed, so the router routes the changed nets and repairs around them. The kept wires must come
# from a session that never extracted: extraction drops the router's patches, and run r11's route
# on such a database met 1,745,474 violations in its first pass.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched.
# Such nets lose their wires too and the route is run again, three times at most. The pins are
# kept in a file, so that a later start of the step removes their nets' wires first.
set stuck_file $::env(REPORTS_DIR)/5_5_eco_route_stuck.txt
proc open_nets_of {block pins} {
    set names {}
    foreach pin $pins {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm $pin]
        }
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            odb::dbWire_destroy [[$iterm getNet] getWire]
            lappend names [[$iterm getNet] getName]
        }
    }
    return $names
}
if {[file exists $stuck_file]} {
    set file [open $stuck_file]
    set pins [split [string trim [read $file]] "\n"]
    close $file
    utl::info FLW 949 "wires of [join [open_nets_of $block $pins] {, }] removed before routing"
}
set messages $::env(REPORTS_DIR)/5_5_eco_route_messages.log
for {set attempt 1} {[catch {tee -file $messages [list detailed_route {*}$route_args]} message]} \
    {incr attempt} {
    set file [open $messages]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    set pins [lmap {line pin} $pins {set pin}]
    set stuck [open_nets_of $block $pins]
    if {$attempt > 3 || [llength $stuck] == 0} {
        utl::error FLW 945 "detailed routing of the ECO stopped: $message"
    }
    set file [open $stuck_file a]
    puts $file [join $pins "\n"]
    close $file
    utl::warn FLW 946 "detailed routing stopped, wires of [join $stuck {, }] removed: $message"
}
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
