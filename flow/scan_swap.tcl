# Scan flop swap

# ASAP7 scan flops have no asynchronous reset, so the reset synchronizers' flops stay as they are.
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} {
        continue
    }
    if {![dict exists $scan_masters $flop]} {
        dict incr kept [$master getName]
        continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $scan_masters $flop]_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: no scan master for [$master getName]"
    }

    # The scan master has more pins, so a new instance takes the old one's name and nets.
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename ${name}_unscanned
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst

    # Keep the functional value in any mode until the chains are stitched: SI reads D.
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
dict for {name count} $kept {
    puts "scan: $count $name kept"
}
