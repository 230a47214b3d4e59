set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# At a size fit for a page a cell is below a pixel and is not drawn, so the placement density map
# stands for the cells, and the supply nets, which would hide it, are left out.
set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach item {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/Pad} {
    lappend options -display_option [list $item false]
}
save_image -width 900 {*}$options $::env(PICTURE_FILE)
