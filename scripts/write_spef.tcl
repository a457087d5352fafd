proc fail {reason} {
    puts "FAIL write_spef: $reason"
    exit 1
}

foreach name {VIEW_DATABASE VIEW_CORNER VIEW_SPEF RCX_RULES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach input [list $::env(VIEW_DATABASE) $::env(RCX_RULES)] {
    if {![file exists $input]} {
        fail "$input is missing"
    }
}
read_db $::env(VIEW_DATABASE)

# The kit has one set of extraction rules, so every corner is extracted from model 0.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
puts "PASS write_spef $::env(VIEW_CORNER)"
