# Placement

set design_input $::env(BUILD_DIR)/pdn/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/place
file mkdir $reports

# Print the cell and macro area against the L, three quarters of the die's box, and return the
# share of the rows that the cells take.
proc report_utilization {label} {
    set cells 0.0
    set macros 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set die [$::block getDieArea]
    set outline [expr {0.75 * [$die dx] * double([$die dy]) / ($::dbu * $::dbu)}]
    set rows 0.0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [$box dx] * double([$box dy]) / ($::dbu * $::dbu)}]
    }
    puts [format "place: %s: cells %.0f um2, macros %.0f um2, utilization %.1f%% of the L, cells %.1f%% of the rows" \
        $label $cells $macros [expr {100 * ($cells + $macros) / $outline}] [expr {100 * $cells / $rows}]]
    return [expr {$cells / $rows}]
}

# Hold the cells within 12 um of the notch corner to half density while the placer runs. The wires
# of both notch edges and of stage F turn there, and the third full pass left all five of its last
# router markers within 4 um of it. No stage writes the blockage, because a DEF reader takes no
# placement blockage that is both soft and partial.
set quadrant_dbu [expr {[[$block getDieArea] xMax] / 2}]
set reach_dbu [expr {round(12.0 * $dbu)}]
set corner_blockage [odb::dbBlockage_create $block [expr {$quadrant_dbu - $reach_dbu}] \
    [expr {$quadrant_dbu - $reach_dbu}] [expr {$quadrant_dbu + $reach_dbu}] [expr {$quadrant_dbu + $reach_dbu}]]
$corner_blockage setMaxDensity 50
$corner_blockage setSoft

# A first placement by wire length alone gives the scan chains their order.
set row_use [report_utilization "before placement"]
global_placement -skip_io -density [expr {$row_use + 0.1}]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer every port that switches, so that no port meets logic directly, with scan_en freed from
# its case analysis, which would leave it out.
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# Spread to the rows' use plus 10 points, which the buffers and sizing of repair and the clock tree
# will take up again.
set row_use [report_utilization "scan stitched"]
global_placement -timing_driven -density [expr {$row_use + 0.1}]

# drop the corner's blockage, which served the placer alone
odb::dbBlockage_destroy $corner_blockage

# repair slew, load and fanout on the placed wires
estimate_parasitics -placement

# Free scan_en for the repair, which leaves nets under case analysis unbuffered, and hold it again
# for timing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report the area and the threshold mix, which may hold at most 35% SLVT cells
report_utilization placed
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
puts [format "place: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# report timing at the slow corner with ideal clocks
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner SS -format slack_only
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    -format end > $reports/setup_violators.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} > $reports/worst_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "place: reports in $reports"

write_stage place
