# Clock arrival of every macro clock pin against the register mean, with the worst setup and hold slack
# of the macro's write paths (into its inputs) and read paths (from its outputs), on the routed layout
# and the sign-off's extraction. The flow's constraints give the 1,228.8 MHz period.
set timing_corners {slow fast}
source flow/load.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
foreach corner $timing_corners {
    read_spef -corner $corner $::env(CHECK_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
}

proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set values {}
    foreach {match early late} [regexp -all -inline {\^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        lappend values [expr {($early + $late) / 2}]
    }
    if {![llength $values]} { error "no rising arrival at [get_full_name $pin]" }
    tcl::mathfunc::max {*}$values
}

proc worst {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "-" }
    format %.1f [get_property [lindex $paths 0] slack]
}

set report [open $::env(CHECK_REPORT) w]
set means {}
foreach corner $timing_corners {
    dict set means $corner [mean_clock_arrival core_clk $corner]
}
puts $report [format "register mean arrival of core_clk: SS %.1f ps, FF %.1f ps; period %.1f ps" \
    [dict get $means slow] [dict get $means fast] [get_property [get_clocks core_clk] period]]
puts $report [format "%-52s %8s %8s %9s %9s %9s %9s" pin "SS ps" "FF ps" "write su" "write ho" "read su" "read ho"]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set data_inputs {}
    set clock_pins {}
    foreach pin $inputs {
        if {[sta::is_clock $pin]} { lappend clock_pins $pin } else { lappend data_inputs $pin }
    }
    set write_setup [worst max slow -to $data_inputs]
    set write_hold [worst min fast -to $data_inputs]
    set read_setup [expr {[llength $outputs] ? [worst max slow -through $outputs] : "-"}]
    set read_hold [expr {[llength $outputs] ? [worst min fast -through $outputs] : "-"}]
    foreach pin $clock_pins {
        puts $report [format "%-52s %+8.1f %+8.1f %9s %9s %9s %9s" [get_full_name $pin] \
            [expr {[arrival $pin slow] - [dict get $means slow]}] [expr {[arrival $pin fast] - [dict get $means fast]}] \
            $write_setup $write_hold $read_setup $read_hold]
    }
}
close $report
