# Floorplan

set design_input $::env(SYNTH_NETLIST)
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Round up or down to a multiple of a grid step, in microns.
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# sum the netlist's areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# collect the macros by master, in bit-slice order
proc macros_in_order {master_name unit count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [$inst getName]
        if {![regexp "${unit}\\D*(\\d+)" $name -> index]} {
            error "floorplan: $master_name instance $name has no slice number after $unit"
        }
        lappend found [list [scan $index %d] $inst]
    }
    set found [lsort -integer -index 0 $found]
    set indexes [lmap item $found {lindex $item 0}]
    set expected {}
    for {set i 0} {$i < $count} {incr i} {
        lappend expected $i
    }
    if {$indexes ne $expected} {
        error "floorplan: $unit slices of $master_name are {$indexes}, expected 0 to [expr {$count - 1}]"
    }
    return [lmap item $found {lindex $item 1}]
}
set checkpoints [macros_in_order fakeram7_128x64 u_checkpoints 12]
set history [macros_in_order fakeram_256x64 u_history 4]
set banks [macros_in_order fakeregfile_32x46 u_free_list 8]

# read the macro sizes
proc master_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size [lindex $checkpoints 0]] checkpoint_width checkpoint_height
lassign [master_size [lindex $history 0]] history_width history_height
lassign [master_size [lindex $banks 0]] bank_width bank_height

# starting utilization over the L
set utilization 0.56

# Leave room for five hold buffers on every macro input in a strip before its pins, with the strip
# half full, as the SRAM inputs need about 50 ps of hold at every corner.
set hold_buffer_area [expr {[um [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth]] * $row_height}]
proc hold_strip {inst} {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    lassign [master_size $inst] width height
    set strip [expr {$inputs * 5 * $::hold_buffer_area / ($height * 0.5)}]
    return [snap_up $strip $::site_width]
}
set checkpoint_strip [hold_strip [lindex $checkpoints 0]]
set history_strip [hold_strip [lindex $history 0]]
set bank_strip [hold_strip [lindex $banks 0]]
puts "floorplan: hold strips $checkpoint_strip um (checkpoints), $history_strip um (history), $bank_strip um (free list)"

# Keep rows four row heights off every macro, so that end caps and rail ends clear its M1 to M4
# obstruction and the pin wires can turn down to M2 and M3 before the first cell.
set halo [expr {4 * $row_height}]

# Inset the core by the same four rows, which keeps the cells clear of the pin shapes and their vias.
set margin [expr {4 * $row_height}]

# Leave two rows between macros stacked in a column. Their lowest pins lie 48 nm above the bottom
# edge, and the wire into such a pin breaks M4 spacing to an abutting macro's obstruction.
set stack_gap [expr {2 * $row_height}]

# Columns of macros stand one halo, one hold strip and another halo apart, the strip on the pin side.
set checkpoint_pitch [expr {$checkpoint_width + 2 * $halo + $checkpoint_strip}]
set bank_pitch [expr {$bank_width + 2 * $halo + $bank_strip}]
set history_pitch [expr {$history_width + 2 * $halo + $history_strip}]

# The outline is fixed: the specification (Floorplan) states the box and its quadrant, derived once
# from the frozen netlist at 56% starting utilization over the L. The chip keeps a hole of this size
# for the block, so a new netlist never moves the die, the pins or the straps: the floorplan prints
# the utilization that the netlist gives over the L and stops when the netlist no longer fits.
set side 222.48
set quadrant 111.24
set max_utilization 0.60
if {abs($quadrant - [snap_up $quadrant [expr {2 * $row_height}]]) > 1e-6 || abs($side - 2 * $quadrant) > 1e-6} {
    error "floorplan: the box $side um and quadrant $quadrant um are not twice a whole number of row pairs"
}

# The north-west arm must hold three checkpoint columns of four and, beside the notch, the D
# register of slots 0 to 3 (two entries of half the decode inputs, in SDFHx1) at 56%; the south-east
# arm must hold two history macros above each other.
set decode_bits 0
foreach bterm [$block getBTerms] {
    if {[string match dec_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        incr decode_bits
    }
}
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set register_area [expr {$decode_bits * [um [$scan_flop getWidth]] * [um [$scan_flop getHeight]] / $utilization}]
set register_strip [expr {$register_area / (4 * $checkpoint_height)}]
set arm_for_macros [expr {3 * $checkpoint_pitch + $register_strip + 2 * $margin}]
set arm_for_history [expr {2 * $history_height + $stack_gap + 2 * $margin}]
set column_height [expr {4 * $checkpoint_height + 3 * $stack_gap}]
set side_for_macros [expr {2 * max($arm_for_macros, $arm_for_history, $column_height + 2 * $margin)}]
if {$side_for_macros > $side} {
    error [format "floorplan: the macros need a box of %.2f um, more than the fixed %.2f um" $side_for_macros $side]
}

set outline_area [expr {0.75 * $side * $side}]
set start_utilization [expr {($cell_area + $macro_area) / $outline_area}]
puts [format "floorplan: box %.2f um, quadrant %.2f um, L %.0f um2, utilization %.1f%% (%.0f%% sizes the box, at most %.0f%%)" \
    $side $quadrant $outline_area [expr {100 * $start_utilization}] [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
if {$start_utilization > $max_utilization} {
    error [format "floorplan: the netlist fills %.1f%% of the fixed L, over %.0f%%: it no longer fits the outline" \
        [expr {100 * $start_utilization}] [expr {100 * $max_utilization}]]
}

# make the die and core, the bounding square less its north-east quadrant
set die [list 0 0 $side 0 $side $quadrant $quadrant $quadrant $quadrant $side 0 $side]
set low $margin
set high [expr {$side - $margin}]
set inner [expr {$quadrant - $margin}]
set core [list $low $low $high $low $high $inner $inner $inner $inner $high $low $high]
initialize_floorplan -die_area $die -core_area $core -site [$site getName]
source $::env(TECH7_DIR)/openRoad/make_tracks.tcl
set_layers

# Snap a macro up or down so that its pin centres lie on M4 tracks.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
proc place_on_track {inst x y orient direction} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            break
        }
    }
    set box [$mterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$orient in {MX R180}} {
        set pin_y [expr {[$master getHeight] - $pin_y}]
    }
    set y_dbu [expr {round($y * $::dbu)}]
    set offset [expr {($y_dbu + $pin_y - $::m4_origin) % $::m4_step}]
    if {$direction eq "up" && $offset != 0} {
        set offset [expr {$offset - $::m4_step}]
    }
    set y_dbu [expr {$y_dbu - $offset}]
    set x_dbu [expr {round([snap_down $x $::site_width] * $::dbu)}]
    place_macro -macro_name [$inst getName] -location [list [um $x_dbu] [um $y_dbu]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Stack a column down from its top edge or up from its bottom edge, in list order.
proc place_column {insts x edge orient direction} {
    set y $edge
    foreach inst $insts {
        lassign [master_size $inst] width height
        if {$direction eq "down"} {
            place_on_track $inst $x [expr {$y - $height}] $orient down
            set y [expr {[um [[$inst getBBox] yMin]] - $::stack_gap}]
        } else {
            place_on_track $inst $x $y $orient up
            set y [expr {[um [[$inst getBBox] yMax]] + $::stack_gap}]
        }
    }
}

# Checkpoints: three columns of four from the north edge, the first against the west edge, all with
# their pins east towards the map. Slices run south to north in each column and the columns west
# to east, so that each column holds a third of the map and slice 0 is nearest to it.
for {set column 0} {$column < 3} {incr column} {
    set x [expr {$margin + $column * $checkpoint_pitch}]
    set slices [lrange $checkpoints [expr {4 * $column}] [expr {4 * $column + 3}]]
    place_column [lreverse $slices] $x $high MY down
}

# History: two columns of two against the east edge and the south edge, pins west. Record slice 0
# is the west column's lower macro, nearest to register R.
set x [expr {$high - $history_width}]
place_column [lrange $history 2 3] $x $low R0 up
set x [expr {$x - $history_pitch}]
place_column [lrange $history 0 1] $x $low R0 up
set history_west [um [[[lindex $history 0] getBBox] xMin]]

# place the pins
source [file join [file dirname [info script]] pins.tcl]

# Free list: two columns of four, pins east towards stage F, centred half way between the west
# edge and the inner corner and level with the commit pins.
set free_list_width [expr {$bank_pitch + $bank_width}]
set free_list_height [expr {4 * $bank_height + 3 * $stack_gap}]
set x [expr {$quadrant / 2 - $free_list_width / 2}]
set top [expr {min($commit_centre + $free_list_height / 2, $quadrant)}]
set top [expr {max($top, $low + $free_list_height)}]
place_column [lrange $banks 0 3] $x $top MY down
place_column [lrange $banks 4 7] [expr {$x + $bank_pitch}] $top MY down

# keep the hold strips before the pins free of global placement only
foreach inst [concat $checkpoints $history $banks] {
    set box [$inst getBBox]
    set strip [hold_strip $inst]
    set halo_dbu [expr {round($halo * $dbu)}]
    set strip_dbu [expr {round($strip * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] + $halo_dbu}]
        set x2 [expr {$x1 + $strip_dbu}]
    } else {
        set x2 [expr {[$box xMin] - $halo_dbu}]
        set x1 [expr {$x2 - $strip_dbu}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
}

# Close the notch to the placer as well, though it holds no rows.
set q_dbu [expr {round($quadrant * $dbu)}]
set side_dbu [expr {round($side * $dbu)}]
odb::dbBlockage_create $block $q_dbu $q_dbu $side_dbu $side_dbu

# Taps every 54 um in a row, offset by half in the next, so that no cell is more than 27 um from a
# tap in its own row (the rule is 30 um); every row piece beside a macro ends in taps.
set tap TAPCELL_ASAP7_75t_L
tapcell -distance 27 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo -halo_width_y $halo

# swap in the scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

write_stage floorplan
