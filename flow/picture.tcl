# Layout picture

read_lef $::env(TECH7_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TAP_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
