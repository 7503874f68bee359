# Pin placement

set slots $::env(SLOTS)

# group the signal ports by bus, bits in ascending order
set buses [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base [list $index $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}
foreach base [dict keys $buses] {
    dict set buses $base [lmap bit [lsort -integer -index 0 [dict get $buses $base]] {lindex $bit 1}]
}
set placed [dict create]

# Take whole buses by name, in the order given.
proc bus_pins {names} {
    set pins {}
    foreach name $names {
        if {![dict exists $::buses $name]} {
            error "pins: no port $name"
        }
        lappend pins {*}[dict get $::buses $name]
    }
    return $pins
}

# Take one slot's bits of slot-packed buses, fields in the order given; slot 0 is in the low bits.
proc slot_pins {names slot} {
    set pins {}
    foreach name $names {
        set bits [bus_pins [list $name]]
        set width [llength $bits]
        if {$width % $::slots != 0} {
            error "pins: $name has $width bits, not a multiple of $::slots slots"
        }
        set per_slot [expr {$width / $::slots}]
        lappend pins {*}[lrange $bits [expr {$slot * $per_slot}] [expr {($slot + 1) * $per_slot - 1}]]
    }
    return $pins
}

# Spread pins evenly on the tracks of one edge between two points, in list order from the first,
# packed from the first point or centred. The pins lie inside the outline and touch the edge;
# inward is +1 or -1 across the edge.
proc place_edge_pins {label pins layer_name along edge inward from to align} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {$along eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set first [expr {int(ceil((min($from, $to) * $::dbu - $origin) / double($step)))}]
    set last [expr {int(floor((max($from, $to) * $::dbu - $origin) / double($step)))}]
    set tracks [expr {$last - $first + 1}]
    set count [llength $pins]
    set spacing [expr {$count > 1 ? ($tracks - 1) / ($count - 1) : 1}]
    set length [expr {abs($to - $from)}]
    puts [format "pins: %-16s %4d pins on %s over %6.1f um, %4.1f per um, every %d tracks" \
        $label $count $layer_name $length [expr {$count / $length}] $spacing]
    if {$spacing < 2} {
        error "pins: $label needs $count pins on $tracks tracks of $layer_name, at least two tracks apart"
    }
    set width [um [$layer getWidth]]
    set depth [expr {2 * [um $step]}]
    set slack [expr {$align eq "centre" ? ($tracks - 1 - $spacing * ($count - 1)) / 2 : 0}]
    set start [expr {$first + $slack}]
    if {$from > $to} {
        set start [expr {$last - $slack}]
        set spacing [expr {-$spacing}]
    }
    set centre [expr {$edge + $inward * $depth / 2}]
    set positions {}
    foreach pin $pins {
        set track [um [expr {$origin + $start * $step}]]
        if {$along eq "y"} {
            place_pin -pin_name $pin -layer $layer_name -location [list $centre $track] -pin_size [list $depth $width]
        } else {
            place_pin -pin_name $pin -layer $layer_name -location [list $track $centre] -pin_size [list $width $depth]
        }
        dict set ::placed $pin $track
        lappend positions $track
        incr start $spacing
    }
    return $positions
}

set decode_fields {dec_slot_valid dec_op dec_src_valid dec_src dec_dst_valid dec_dst dec_imm dec_ctrl}
set dispatch_fields {dsp_slot_valid dsp_src_tag dsp_dst_valid dsp_dst_tag dsp_old_tag dsp_old_free dsp_folded
    dsp_imm dsp_ctrl}
set dispatch_group {dsp_valid dsp_ready dsp_group dsp_ckpt_valid dsp_ckpt dsp_const_valid dsp_const_reg
    dsp_const_value}

# Decode slots run round the notch, packed from near its corner: the handshake nearest the corner,
# the lower half of the slots, highest first, northwards on its west-facing edge, the upper half
# eastwards on its north-facing edge. The first pins stand 16 rows back from the corner. Wires from both edges turn into the few
# gcells inside the corner, and pins packed right up to it left the detailed router a knot there.
set corner_clearance [expr {16 * $row_height}]
set pins [bus_pins {dec_valid dec_ready}]
for {set slot [expr {$slots / 2 - 1}]} {$slot >= 0} {incr slot -1} {
    lappend pins {*}[slot_pins $decode_fields $slot]
}
place_edge_pins "decode 0-3" $pins M4 y $quadrant -1 [expr {$quadrant + $corner_clearance}] [expr {$side - $margin}] start
set pins {}
for {set slot [expr {$slots / 2}]} {$slot < $slots} {incr slot} {
    lappend pins {*}[slot_pins $decode_fields $slot]
}
place_edge_pins "decode 4-7" $pins M5 x $quadrant -1 [expr {$quadrant + $corner_clearance}] [expr {$side - $margin}] start

# Dispatch runs eastwards along the south edge in slot order, the group's own ports in the middle,
# and stops short of the history macros.
set pins {}
for {set slot 0} {$slot < $slots} {incr slot} {
    if {$slot == $slots / 2} {
        lappend pins {*}[bus_pins $dispatch_group]
    }
    lappend pins {*}[slot_pins $dispatch_fields $slot]
}
place_edge_pins dispatch $pins M5 x 0 1 $margin [expr {$history_west - $halo}] centre

# West edge of the south-west quadrant, from the north: flush nearest the map, commit level with
# the free list, then test, and the AHB-Lite bridge on its own clock at the south end.
set pins [bus_pins {flush_valid flush_group flush_keep flush_ckpt_valid flush_ckpt core_clk core_rst_n}]
set commit_first [llength $pins]
lappend pins {*}[bus_pins {cmt_free_valid cmt_free_reg cmt_retire}]
set commit_last [expr {[llength $pins] - 1}]
lappend pins {*}[bus_pins {scan_en scan_in scan_out fabric_clk fabric_rst_n}]
lappend pins {*}[bus_pins {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
    ahb_hreadyout ahb_hrdata ahb_hresp}]
set positions [place_edge_pins west $pins M4 y 0 1 [expr {$quadrant - $margin}] $margin centre]
set commit_centre [expr {([lindex $positions $commit_first] + [lindex $positions $commit_last]) / 2}]

# every signal port placed once
foreach base [dict keys $buses] {
    foreach pin [dict get $buses $base] {
        if {![dict exists $placed $pin]} {
            error "pins: port $pin has no edge"
        }
    }
}
