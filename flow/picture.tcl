# Layout picture

read_lef $::env(TECH7_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TAP_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1600 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
