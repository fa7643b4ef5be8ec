set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, and the clock nets once they are routed. The grid and the signal nets
# would hide the placement.
set options [list -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/* false}]
if {[info exists ::env(PICTURE_CLOCKS)]} {
    lappend options -display_option {Nets/Clock true}
}
save_image -resolution 0.15 {*}$options $::env(PICTURE_FILE)
