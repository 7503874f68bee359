# Port buffers
#
# buffer_ports in the placement stage puts a buffer on every port that switches, and sign-off's
# electrical check fails any port that meets logic without one. Timing repair on the global routes
# can rebuild a cone of logic from the port's own net: in the release run of commit 5cf1b2c, an XOR
# took its input from dec_imm[127] beside the port's buffer. Every port net is therefore marked
# dont-touch before a repair, and counted after it.

# nets of the signal ports, without the clocks, whose nets the clock tree stage has built
proc port_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[lsearch -exact {core_clk fabric_clk} [$bterm getName]] >= 0} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

proc keep_port_buffers {} {
    set names {}
    foreach net [port_nets] {
        lappend names [$net getName]
    }
    set_dont_touch [get_nets $names]
    puts "ports: [llength $names] port nets kept as they are"
}

# Count the ports that meet a cell other than a buffer, an inverter or a tie, which sign-off also takes
# for repeaters; stop the stage if any.
proc check_port_buffers {label} {
    set bad {}
    foreach net [port_nets] {
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|TIE)} $master]} {
                lappend bad "[$net getName] ([[$iterm getInst] getName] $master)"
            }
        }
    }
    puts "ports: $label: [llength $bad] ports meet logic with no buffer between"
    if {[llength $bad] > 0} {
        error "ports: $label: [join [lrange $bad 0 9] {, }]"
    }
}
