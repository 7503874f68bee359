# Metal-only fix: ECC_INJECT refuses a bit above 45

set corners {SS}
set design_input $::env(BUILD_DIR)/spares/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set folder $build_dir/inject/route
file mkdir $folder

proc fail {message} {
    error "eco_inject: $message"
}
# A register keeps its RTL name with the suffix that synthesis gives it ($_DFF_P_ and the like).
proc find_inst {name} {
    set matches {}
    foreach inst [$::block getInsts] {
        set full [$inst getName]
        if {$full eq $name || [string first "$name\$" $full] == 0} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        fail "[llength $matches] cells are named $name"
    }
    return [lindex $matches 0]
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "net [$net getName] has no driving cell"
}
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

# the inverted output of a register and the inverter that gives it true
proc register_qn {pattern} {
    return [pin_net [find_inst $pattern] QN]
}
proc true_of {qn_net} {
    foreach iterm [sinks $qn_net] {
        if {[string match INV* [master_of $iterm]]} {
            return [pin_net [$iterm getInst] Y]
        }
    }
    fail "no inverter on [$qn_net getName]"
}

# Find the cone by query. The scan flops have only QN, so the enable of the injection register is
# the OR of the inverted write strobe and the inverted ECC_INJECT decode, and it feeds every data mux
# of the bit number.
set data_qn {}
foreach bit {1 2 3 4 5 8} {
    dict set data_qn $bit [register_qn "u_ahb_core.write_data_q\\\[$bit\\\]"]
}
set inject_qn [register_qn u_registers.is_ecc_inject]
set write_true [true_of [register_qn u_ahb_core.write_q]]
set bit_mux [[driver [pin_net [find_inst "u_registers.inject_bit_q\\\[0\\\]"] D]] getInst]
set enable_gate ""
foreach iterm [sinks $inject_qn] {
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach load [sinks [$output getNet]] {
        if {[$load getInst] eq $bit_mux} {
            set enable_gate [$iterm getInst]
            set enable_pin $iterm
        }
    }
}
if {$enable_gate eq ""} {
    fail "no gate between the ECC_INJECT decode and the bit number's mux"
}
puts "eco_inject: injection enable [$enable_gate getName] ([[$enable_gate getMaster] getName]), decode on pin [[$enable_pin getMTerm] getName]"

# The error flop holds its value outside an access, so its D comes from a mux of the access, the
# error select and the hold term, a NOR of the flop's own inverted output and the access. The select,
# the input whose cone reaches the register decode, arrives late from the constant lock's compare,
# so the fix leaves it alone and goes in through the hold term instead.
proc reaches {net pattern depth} {
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
        if {[[$inst getMaster] isSequential]} {
            return 0
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [reaches [$input getNet] $pattern [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
set error_mux [[driver [pin_net [find_inst u_ahb_core.error_q] D]] getInst]
set mux_nets [input_nets $error_mux]
set hold_pin ""
foreach iterm [$error_mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [reaches [$iterm getNet] "u_registers.is_status*" 4]} {
        continue
    }
    set gate [[driver [$iterm getNet]] getInst]
    set gate_nets [input_nets $gate]
    if {![string match NOR2* [[$gate getMaster] getName]] || [llength $gate_nets] != 2} {
        continue
    }
    foreach net $gate_nets {
        if {$net in $mux_nets} {
            set hold_pin $iterm
            set hold_inputs $gate_nets
            set access $net
        }
    }
}
if {$hold_pin eq ""} {
    fail "no hold term of [$error_mux getName] is a NOR with the access"
}
set access_n [register_qn u_ahb_core.access_q]
set access_gate [[driver $access] getInst]
if {![string match INV* [[$access_gate getMaster] getName]] || [input_nets $access_gate] ne [list $access_n]} {
    fail "the access on [$access getName] is not the access register's output inverted"
}
set other_hold [lindex [lsearch -inline -all -not -exact $hold_inputs $access] 0]
puts "eco_inject: error mux [$error_mux getName] ([[$error_mux getMaster] getName]), hold term [[$hold_pin getNet] getName] on pin [[$hold_pin getMTerm] getName], access [$access getName]"

# The fix, as spare kind and pins. R = wd[8] & wd[5] & (wd[4] | wd[3] & wd[2] & wd[1]) refuses the
# write: the enable's decode input becomes !is_ecc_inject | R, and the error flop's hold term gains
# access & write & is_ecc_inject & R, which an OAI22 makes from the old term's own inputs.
set gates {
    bits_low   NAND2x1 {A wd2 B wd3}
    bits_high  OAI21x1 {A1 wd1_n A2 bits_low B wd4_n}
    armed_top  NOR2x1  {A wd8_n B wd5_n}
    taken      AOI21x1 {A1 armed_top A2 bits_high B inject_n}
    blocked    INVx2   {A taken}
    refused    NOR2x1  {A inject_n B taken}
    error_n    NAND2x1 {A refused B write}
    hold       OAI22x1 {A1 hold_a A2 hold_b B1 access_n B2 error_n}
}
set existing [dict create \
    wd1_n [dict get $data_qn 1] wd4_n [dict get $data_qn 4] wd5_n [dict get $data_qn 5] wd8_n [dict get $data_qn 8] \
    wd2 [true_of [dict get $data_qn 2]] wd3 [true_of [dict get $data_qn 3]] \
    inject_n $inject_qn write $write_true hold_a $other_hold hold_b $access access_n $access_n]

# where each gate's output goes among the start cells
set loads [dict create blocked [list $enable_pin] hold [list $hold_pin]]

# Place each gate at the mean of the pins that it joins, the start cells' pins fixed, the gates'
# own places found by a few rounds of averaging.
proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc net_point {net} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [iterm_point $iterm] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
set points [dict create]
foreach {name kind pins} $gates {
    dict set points $name {}
}
for {set round 0} {$round < 20} {incr round} {
    foreach {name kind pins} $gates {
        set joined {}
        foreach {pin signal} $pins {
            if {[dict exists $existing $signal]} {
                lappend joined [net_point [dict get $existing $signal]]
            } elseif {[dict get $points $signal] ne ""} {
                lappend joined [dict get $points $signal]
            }
        }
        if {[dict exists $loads $name]} {
            foreach iterm [dict get $loads $name] {
                lappend joined [iterm_point $iterm]
            }
        }
        foreach {other other_kind other_pins} $gates {
            if {$name in [dict values $other_pins] && [dict get $points $other] ne ""} {
                lappend joined [dict get $points $other]
            }
        }
        if {$joined eq {}} {
            continue
        }
        set xs 0.0
        set ys 0.0
        foreach point $joined {
            set xs [expr {$xs + [lindex $point 0]}]
            set ys [expr {$ys + [lindex $point 1]}]
        }
        dict set points $name [list [expr {$xs / [llength $joined]}] [expr {$ys / [llength $joined]}]]
    }
}

# Take the nearest spare of each kind, and of two spares of one kind in a cluster take one only, so
# that the cluster keeps a spare of that kind, unless that costs more than INJECT_SPARE_DETOUR. The
# gate nearest to its spare is served first.
set detour [expr {$::env(INJECT_SPARE_DETOUR) * $dbu}]
set taken_spares {}
proc spare_candidates {kind x y} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_x(\\d+)y(\\d+)_${kind}_(\\d+)\$" $name -> cx cy number]} {
            continue
        }
        if {$name in $::taken_spares} {
            continue
        }
        lassign [iterm_point [lindex [$inst getITerms] 0]] sx sy
        lappend found [list [expr {abs($sx - $x) + abs($sy - $y)}] $name "x${cx}y${cy}"]
    }
    return [lsort -real -index 0 $found]
}
proc cluster_keeps {kind cluster} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[regexp "^spare_${cluster}_${kind}_\\d+\$" $name] && $name ni $::taken_spares} {
            return 1
        }
    }
    return 0
}
proc best_spare {kind x y} {
    set candidates [spare_candidates $kind $x $y]
    if {$candidates eq {}} {
        fail "no spare $kind is left"
    }
    set pick [lindex $candidates 0]
    foreach candidate $candidates {
        if {[lindex $candidate 0] > [lindex $pick 0] + $::detour} {
            break
        }
        lappend ::taken_spares [lindex $candidate 1]
        set keeps [cluster_keeps $kind [lindex $candidate 2]]
        set ::taken_spares [lrange $::taken_spares 0 end-1]
        if {$keeps} {
            return $candidate
        }
    }
    return $pick
}
set chosen [dict create]
set kinds [dict create]
foreach {name kind pins} $gates {
    dict set kinds $name $kind
}
while {[dict size $chosen] < [dict size $kinds]} {
    set best ""
    foreach {name kind} $kinds {
        if {[dict exists $chosen $name]} {
            continue
        }
        lassign [dict get $points $name] x y
        set candidate [best_spare $kind $x $y]
        if {$best eq "" || [lindex $candidate 0] < [lindex $best 1 0]} {
            set best [list $name $candidate]
        }
    }
    lassign $best name pick
    lappend taken_spares [lindex $pick 1]
    dict set chosen $name [find_inst [lindex $pick 1]]
    lassign [dict get $points $name] x y
    puts [format "eco_inject: %-10s %-8s at (%.2f, %.2f) um: %s, %.2f um away" $name [dict get $kinds $name] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [lindex $pick 1] [expr {[lindex $pick 0] / $dbu}]]
}

# the pins of the start nets that the fix changes, with their boxes, before the edits
set old_pins {}
foreach signal [dict keys $existing] {
    lappend old_pins [dict get $existing $signal]
}
foreach {name kind pins} $gates {
    foreach {pin signal} $pins {
        lappend old_pins [[[dict get $chosen $name] findITerm $pin] getNet]
    }
}
foreach {name iterms} $loads {
    foreach iterm $iterms {
        lappend old_pins [$iterm getNet]
    }
}
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            } elseif {$orient ni {R0 MX}} {
                fail "[$inst getName] is placed $orient"
            }
            lappend shapes [list [[$shape getTechLayer] getName] [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
                [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}]]
        }
    }
    return $shapes
}
set pin_rows {}
foreach net [lsort -unique $old_pins] {
    foreach iterm [$net getITerms] {
        lappend pin_rows [list $iterm $net [pin_shapes $iterm]]
    }
}

# Record every start cell, so that the stage can show that none moved or changed.
proc instance_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set before [instance_state]

# Cut each taken spare's inputs from its tie and join them and its output to the fix's nets.
set fix_nets [dict create]
set cut_ties {}
foreach {name kind pins} $gates {
    set net [odb::dbNet_create $block "eco_inject_$name"]
    $net setSigType SIGNAL
    dict set fix_nets $name $net
}
foreach {name kind pins} $gates {
    set spare [dict get $chosen $name]
    foreach {pin signal} $pins {
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match *_low [$tie getName]]} {
            fail "[$spare getName]/$pin is not on its tie net"
        }
        if {[$tie getName] ni $cut_ties} {
            lappend cut_ties [$tie getName]
        }
        $iterm disconnect
        if {[dict exists $existing $signal]} {
            $iterm connect [dict get $existing $signal]
        } else {
            $iterm connect [dict get $fix_nets $signal]
        }
    }
    set output [$spare findITerm Y]
    if {[$output getNet] ne "NULL"} {
        fail "[$spare getName]/Y is not open"
    }
    $output connect [dict get $fix_nets $name]
}

# Move the start pins from the nets that they leave to the fix's outputs.
set left_nets {}
foreach {name iterms} $loads {
    foreach iterm $iterms {
        lappend left_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [dict get $fix_nets $name]
    }
}

# Stop if any cell moved, changed or went, or a spare input is left open.
set after [instance_state]
if {$after ne $before} {
    fail "a cell moved, changed or went"
}
foreach {name kind pins} $gates {
    foreach iterm [[dict get $chosen $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            fail "[[dict get $chosen $name] getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}

# Each old pin stays on its net or leaves it; the wiring to a pin that left is cut back.
set pin_file [open $folder/fix_pins.tsv w]
puts $pin_file "# net\tpin\tstate\tlayer\tbox (database units)"
foreach row $pin_rows {
    lassign $row iterm net shapes
    set state [expr {[$iterm getNet] eq $net ? "kept" : "left"}]
    foreach shape $shapes {
        puts $pin_file "[$net getName]\t[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t$state\t[lindex $shape 0]\t[join [lrange $shape 1 end] { }]"
    }
}
close $pin_file

# spares used, one row per connected pin
set used [open $folder/spares_used.tsv w]
puts $used "# spare\tmaster\tpin\tnet"
foreach {name kind pins} $gates {
    set spare [dict get $chosen $name]
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            puts $used "[$spare getName]\t[[$spare getMaster] getName]\t[[$iterm getMTerm] getName]\t[[$iterm getNet] getName]"
        }
    }
}
close $used

# The nets of the fix: its new nets, the start nets that gain or lose a pin, and the cut ties.
set changed {}
foreach net [dict values $fix_nets] {
    lappend changed [$net getName]
}
foreach net [dict values $existing] {
    lappend changed [$net getName]
}
set changed [lsort -unique [concat $changed $left_nets $cut_ties]]
set list [open $folder/fix_nets.txt w]
foreach name $changed {
    puts $list $name
}
close $list
puts "eco_inject: [llength $taken_spares] spares taken, [llength $cut_ties] tie nets cut, [llength $changed] nets of the fix"

write_def $folder/patched.def
puts "eco_inject: wrote $folder/patched.def, spares_used.tsv and fix_nets.txt"
