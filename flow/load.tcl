set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set reports $::env(REPORTS)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Placement times the slow corner alone. The stages from the clock tree on set timing_corners to
# {slow fast} before they source this file. The macros have one typical view, read at both corners.
if {![info exists timing_corners]} { set timing_corners slow }
if {[llength $timing_corners] > 1} { define_corners {*}$timing_corners }
foreach corner $timing_corners {
    set process [dict get {slow SS fast FF} $corner]
    set scene [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {R L SL} {
        foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz AO_%sVT_%s_nldm_211120.lib.gz
                       OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
            read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
    }
}

proc read_constraints {} {
    set ::scan_enable_free 1
    read_sdc $::env(SDC_FUNC)
    read_sdc $::env(SDC_COMMON)
    read_sdc [expr {[info exists ::env(SDC_FLOW)] ? $::env(SDC_FLOW) : "constraints/flow_ports.sdc"}]
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Flops of two-flop and reset synchronizers, by the instance names of tdoa_sync and tdoa_reset_sync in the RTL.
proc synchronizer_flops {} {
    set names {}
    foreach file $::env(RTL_FILES) {
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach {match instance} [regexp -all -inline {\m(?:tdoa_sync|tdoa_reset_sync)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
            lappend names $instance
        }
    }
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set path [split [$inst getName] .]
        foreach name $names {
            if {[lsearch -glob $path "$name*"] >= 0 && [lsearch -glob $path "$name*"] < [llength $path] - 1} {
                lappend flops $inst
                break
            }
        }
    }
    return $flops
}
