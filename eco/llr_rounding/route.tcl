foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# nets without wires
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr open_nets
    }
}
utl::info FLW 980 "$open_nets nets without wires"

# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched.
# Those nets lose their wires too and the route runs again, three times at most.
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

# detailed routing of the open nets, the other wires kept
set route_args [list -output_drc $::env(ECO_REPORTS)/route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
set messages $::env(ECO_REPORTS)/route_messages.log
for {set attempt 1} {[catch {tee -file $messages [list detailed_route {*}$route_args]} message]} \
    {incr attempt} {
    set file [open $messages]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    set pins [lmap {line pin} $pins {set pin}]
    set stuck [open_nets_of $block $pins]
    if {$attempt > 3 || [llength $stuck] == 0} {
        utl::error FLW 981 "detailed routing of the patch stopped: $message"
    }
    utl::warn FLW 982 "detailed routing stopped, wires of [join $stuck {, }] removed: $message"
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(ECO_REPORTS)/route_antennas.log
if {![design_is_routed]} {
    utl::error FLW 983 "nets are left unrouted after the patch"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_OUTPUT)
