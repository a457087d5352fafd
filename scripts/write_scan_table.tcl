proc fail {reason} {
    puts "FAIL write_scan_table: $reason"
    exit 1
}

foreach name {VIEW_NETLIST VIEW_CHAINS VIEW_SDC VIEW_LIBERTY VIEW_TABLE} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach input [list $::env(VIEW_NETLIST) $::env(VIEW_CHAINS) $::env(VIEW_SDC) {*}$::env(VIEW_LIBERTY)] {
    if {![file exists $input]} {
        fail "$input is missing"
    }
}

# chains as scripts/sim_scan_chains.py traced them
set chains {}
foreach line [split [read [open $::env(VIEW_CHAINS)]] "\n"] {
    if {[regexp {^chain (\d+): (\d+) flops, (inverting|not inverting), (scan_in\[\d+\]) to (scan_out\[\d+\]), from (\S+) to (\S+)$} \
        $line -> index length parity scan_in scan_out first last]} {
        lappend chains [list $index $length $parity $scan_in $scan_out [string trimleft $first \\] [string trimleft $last \\]]
    }
}
if {[llength $chains] != 16} {
    fail "$::env(VIEW_CHAINS) traces [llength $chains] chains, not 16"
}

# shift mode on the final netlist
foreach lib $::env(VIEW_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design kahala_demap
unset -nocomplain ::env(TEST_PINS)
read_sdc $::env(VIEW_SDC)

proc clock_of {register} {
    set pin [get_pins -quiet "$register/CLK"]
    if {$pin eq ""} {
        fail "no clock pin $register/CLK in the netlist"
    }
    return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

set csv [open $::env(VIEW_TABLE) w]
puts $csv "chain,registers,scan_in,scan_out,clock,inverting,first,last"
set failures {}
foreach chain $chains {
    lassign $chain index length parity scan_in scan_out first last
    set clock [clock_of $first]
    if {[llength $clock] != 1 || [clock_of $last] ne $clock} {
        lappend failures "chain $index begins on [join $clock /] and ends on [join [clock_of $last] /]"
    }
    set inverting [expr {$parity eq "inverting" ? "yes" : "no"}]
    puts $csv [join [list $index $length $scan_in $scan_out $clock $inverting $first $last] ,]
    puts [format "chain %2d: %5d registers, %-12s to %-13s on %-4s inverting %s" $index $length $scan_in $scan_out $clock $inverting]
}
close $csv
if {[llength $failures] > 0} {
    fail [join $failures "; "]
}
puts "PASS write_scan_table: $::env(VIEW_TABLE)"
