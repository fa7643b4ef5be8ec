# Power of the spare cells at each corner that the flow loads, on the routed layout and its extraction.
set timing_corners {slow fast}
source flow/load.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
foreach corner $timing_corners {
    read_spef -corner $corner $::env(CHECK_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
}
set spares [get_cells spare_*]
if {![llength $spares]} { error "no spare cells in $::env(CHECK_DB)" }
set report [open $::env(CHECK_REPORT) w]
foreach corner {slow} {
    with_output_to_variable text { report_power -corner $corner -instances $spares -digits 9 }
    set totals {0 0 0 0}
    set counted 0
    foreach line [split $text \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 5 || ![string match spare_* [lindex $fields 4]]} continue
        set totals [lmap total $totals value [lrange $fields 0 3] { expr {$total + $value} }]
        incr counted
    }
    if {$counted != [llength $spares]} { error "read $counted of [llength $spares] spare cells from the power report" }
    lassign $totals internal switching leakage total
    puts $report [format "spare cells at %s: %d cells, internal %.3f uW, switching %.3f uW, leakage %.3f uW, total %.3f uW" \
        [dict get {slow SS fast FF} $corner] $counted [expr {$internal * 1e6}] [expr {$switching * 1e6}] \
        [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
}
close $report
