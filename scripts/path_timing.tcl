# Path timing on a routed stage

# check the inputs
foreach name {PATH_DB PATH_SPEF PATH_CORNERS PATH_OUT PATH_HOLD_FROM PATH_HOLD_TO PATH_SETUP_FROM PATH_SETUP_TO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "path_timing: $name is not set"
    }
}
foreach name {PATH_DB PATH_SPEF} {
    if {![file exists $::env($name)]} {
        error "path_timing: $name: no file $::env($name)"
    }
}

# read the stage
set corners $::env(PATH_CORNERS)
set design_input $::env(PATH_DB)
source [file join [file dirname [info script]] .. flow setup.tcl]
set output $::env(PATH_OUT)
file mkdir $output

# time against the built tree, as the finish stage does
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "path_timing: reading $::env(PATH_SPEF) for corners $corners"
read_spef $::env(PATH_SPEF)

# print the worst slacks of each corner
set hold_corner [lindex [lsearch -inline -all -exact $corners FF] 0]
set setup_corner [lindex [lsearch -inline -all -exact $corners SS] 0]
foreach corner $corners {
    puts [format "path_timing: %s setup WNS %.2f ps, hold WNS %.2f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Report one path by its start and end pins, and the nets along it.
proc path_report {side corner from to file} {
    set pins_from [get_pins -quiet $from]
    set pins_to [get_pins -quiet $to]
    if {[llength $pins_from] != 1 || [llength $pins_to] != 1} {
        error "path_timing: no single pin for $from or $to"
    }
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -from $pins_from -to $pins_to \
            -format full_clock_expanded -fields {slew cap fanout input_pins net} -digits 4
    }
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        error "path_timing: no $side path from $from to $to at $corner"
    }
    set channel [open $file w]
    puts $channel $text
    close $channel
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    puts "path_timing: $side path at $corner, slack $slack ps, written to $file"
}

# Write every endpoint's slack, worst path only, for comparison with other timers.
proc endpoint_slacks {side corner file} {
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
            -format end -digits 4
    }
    set channel [open $file w]
    set count 0
    set in_table 0
    foreach line [split $text "\n"] {
        if {[string match ----* $line]} {
            set in_table 1
            continue
        }
        if {[string trim $line] eq ""} {
            set in_table 0
            continue
        }
        if {!$in_table} {
            continue
        }
        if {![regexp {^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
            close $channel
            error "path_timing: cannot read this line of the $side report: $line"
        }
        puts $channel "$pin\t$slack"
        incr count
    }
    close $channel
    if {$count == 0} {
        error "path_timing: no endpoint read from the $side report at $corner"
    }
    puts "path_timing: $count $side endpoints at $corner written to $file"
}

# report the paths and the endpoints
if {$hold_corner ne ""} {
    path_report min FF $::env(PATH_HOLD_FROM) $::env(PATH_HOLD_TO) $output/hold_path.rpt
    endpoint_slacks min FF $output/hold_ends.tsv
}
if {$setup_corner ne ""} {
    path_report max SS $::env(PATH_SETUP_FROM) $::env(PATH_SETUP_TO) $output/setup_path.rpt
    endpoint_slacks max SS $output/setup_ends.tsv
}
puts "path_timing: done"
