# Power grid

set design_input $::env(BUILD_DIR)/floorplan/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tracks that one strap of this width takes from the router: those whose wire would come closer
# than the wide-metal spacing (0.072 um on M6 and M7), with the strap centred on a track.
proc strap_tracks {layer_name width} {
    set layer [$::tech findLayer $layer_name]
    set pitch [expr {[$layer getPitch] / double($::dbu)}]
    set wire [expr {[$layer getWidth] / double($::dbu)}]
    set reach [expr {$width / 2 + 0.072 + $wire / 2}]
    return [expr {2 * int(ceil($reach / $pitch - 1e-9)) - 1}]
}

# Print the share of a layer's tracks that a VDD and VSS pair of straps takes at a pitch.
proc report_share {layer_name width pitch} {
    set layer [$::tech findLayer $layer_name]
    set track_pitch [expr {[$layer getPitch] / double($::dbu)}]
    set tracks [expr {2 * [strap_tracks $layer_name $width]}]
    set pair [expr {round($pitch / $track_pitch)}]
    puts [format "pdn: %s straps %.3f um wide take %d tracks a pair, every %d tracks (%.3f um): %.1f%% of %s" \
        $layer_name $width $tracks $pair $pitch [expr {100.0 * $tracks / $pair}] $layer_name]
}

# Offset from the core's lower left corner to the centre of the first strap, on a track of the layer.
proc strap_offset {layer_name horizontal} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
    set core [$::block getCoreArea]
    if {$horizontal} {
        lassign [$grid getGridPatternY 0] origin count step
        set start [$core yMin]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set start [$core xMin]
    }
    set first [expr {$origin + int(ceil(($start - $origin) / double($step))) * $step}]
    return [expr {($first - $start) / double($::dbu)}]
}

# M7 pair pitch: every macro, down to the 6.08 um free-list banks, lies under a whole VDD and a whole
# VSS strap wherever it sits, with 0.1 um to spare at both sides for the M6 to M7 vias. An even
# number of tracks puts both nets' straps on tracks. Narrow straps keep the share at about half the
# 20% that the requirements allow.
set narrowest 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set narrowest [expr {min($narrowest, [[$inst getMaster] getWidth] / double($dbu))}]
    }
}
set m7_width 0.16
set m7_track [expr {[[$tech findLayer M7] getPitch] / double($dbu)}]
set m7_pitch [expr {2 * floor(($narrowest - $m7_width - 0.2) / (2 * $m7_track)) * $m7_track}]
report_share M7 $m7_width $m7_pitch

# Core grid: M1 rails on the rows, tied up to every M7 strap that they cross. The M7 straps are the
# supply pins on which the chip grid lands. Every via up to M7 has its cuts 78 nm apart, because the
# kit's deck wants 45 nm between the 32 nm V6 cuts where pdngen leaves 34.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [strap_offset M7 0]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078

# Macros: M5 straps across their M4 supply pins, a pair every 120 M5 tracks (5.76 um) so that the
# narrowest macro gets one of each, and M6 straps across those up to M7, a pair every 175 tracks
# (11.2 um, 8% of M6) so that the lowest macro (16.8 um) gets at least one of each. M6 runs parallel
# to the rails and serves only the macros, so it stays off the logic.
set m5_width 0.12
set m5_pitch [expr {120 * [[$tech findLayer M5] getPitch] / double($dbu)}]
set m6_width 0.288
set m6_pitch [expr {175 * [[$tech findLayer M6] getPitch] / double($dbu)}]
report_share M6 $m6_width $m6_pitch
# The free-list banks are 6.08 um wide, so the SRAM grid gave each of them one strap of each
# supply on M5 and M6 and a single way up to M7. Sign-off's static drop reached 16.7% (VDD) and
# 8.7% (VSS) at the banks against 3% allowed, 1.8% at the wider SRAMs. The banks get straps every
# 32 M5 tracks and every 44 M6 tracks, four and six of each supply over a bank.
set bank_m5_pitch [expr {32 * [[$tech findLayer M5] getPitch] / double($dbu)}]
set bank_m6_pitch [expr {44 * [[$tech findLayer M6] getPitch] / double($dbu)}]
report_share M6 $m6_width $bank_m6_pitch
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeregfile.*} -halo 0
add_pdn_stripe -grid banks -layer M5 -width $m5_width -pitch $bank_m5_pitch -offset [expr {$bank_m5_pitch / 4}]
add_pdn_stripe -grid banks -layer M6 -width $m6_width -pitch $bank_m6_pitch -offset [expr {$bank_m6_pitch / 4}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -halo 0
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid macros -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

# build and check
pdngen -failed_via_report $::env(BUILD_DIR)/pdn/failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
