# Scan chain stitching

# One chain for fabric_clk and fifteen for core_clk; the constraints time chain 15 on fabric_clk.
set chain_count 16
set fabric_chain 15

# Follow a clock net back through clock gates, buffers and inverters to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Flops in the fan-in of a net, through at most a few levels of logic.
proc fanin_flops {net levels} {
    set found {}
    set nets [list $net]
    for {set level 0} {$level <= $levels && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                    lappend found $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# sort the scan flops by clock
set domain [dict create]
set flops {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', not core_clk or fabric_clk"
    }
    dict lappend flops $clock $inst
    dict set domain $inst $clock
}

# A first synchronizer stage reads a flop of the other clock, through its reset gating; no chain may
# end on one. Any flop within four levels of logic of the other clock counts, which is safe.
set first_stages [dict create]
dict for {inst clock} $domain {
    foreach source [fanin_flops [[$inst findITerm D] getNet] 4] {
        if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
            dict set first_stages $inst 1
        }
    }
}
puts "scan: [llength [dict get $flops core_clk]] core_clk and [llength [dict get $flops fabric_clk]]\
    fabric_clk flops, [dict size $first_stages] of them read the other clock"

# Order flops in a serpentine of horizontal bands twice their mean spacing high, so that each
# chain is a compact piece of the layout.
proc serpentine {insts area} {
    set band [expr {2 * sqrt($area / max(1, [llength $insts]))}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $::dbu))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut an ordered list into pieces whose lengths differ by one at most.
proc split_even {items count} {
    set pieces {}
    set total [llength $items]
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set size [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
        lappend pieces [lrange $items $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $pieces
}

set area [expr {[[$block getDieArea] dx] * double([[$block getDieArea] dy]) * 0.75 / ($dbu * $dbu)}]
set chains [split_even [serpentine [dict get $flops core_clk] $area] [expr {$chain_count - 1}]]
set chains [linsert $chains $fabric_chain [serpentine [dict get $flops fabric_clk] $area]]

# Net on a pin, made if the pin has none.
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Remove a net that nothing reads any more, with the cells that drove only it, such as the buffers
# and tie cells that held scan_out low.
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return
            }
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unread $input
        }
    }
}

# stitch each chain from scan_in to scan_out
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] == 0} {
        error "scan: chain $chain has no flops"
    }

    # Move the last flop that is no first synchronizer stage to the end.
    if {[dict exists $first_stages [lindex $members end]]} {
        for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
            if {![dict exists $first_stages [lindex $members $i]]} {
                break
            }
        }
        if {$i < 0} {
            error "scan: chain $chain holds only first synchronizer stages"
        }
        set last [lindex $members $i]
        set members [concat [lreplace $members $i $i] [list $last]]
    }

    # The chain input port may drive nothing yet.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan_q"]
    }

    # Hand scan_out over from its tie-off to the last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    remove_unread $old
    $scan_out connect $previous
    puts "scan: chain $chain has [llength $members] flops, ends on [[lindex $members end] getName]"
}
