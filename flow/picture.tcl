set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(BUILD)/4_place.def

# Cells, macros and pins only: the grid and the nets would hide the placement.
save_image -resolution 0.15 \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/* false} \
    $::env(BUILD)/place_full.png
