# The router's own checks of a routed DEF, as the ECO's finishing stage runs them.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

source $::env(PNR_ROUTE_CHECK)
set markers [route_markers $::env(CHECK_REPORT)]
set faults [wiring_faults]
puts "router markers $markers, wiring faults $faults"
if {$markers || $faults} { error "$::env(CHECK_DEF) fails the wiring checks" }
