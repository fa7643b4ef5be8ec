# REPAIR REPORTS
proc report_repairs {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Every macro input has 50 ps of hold at every corner, and the flops that drive the pins are the
    # first hold risk. The list runs from the least slack up. Clock pins end no path and drop out.
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    report_checks -path_delay min -scenes fast -to $pins -group_path_count [llength $pins] \
        -endpoint_path_count 1 -sort_by_slack -format end > $::reports/macro_pin_hold.rpt

    set cells 0
    set slvt 0
    set cell_area 0.0
    set hold_area 0.0
    set hold_buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match hold* [$inst getName]]} {
            incr hold_buffers
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set report [open $::reports/${stage}_cells.rpt w]
    puts $report [format "cells %d, SLVT %d (%.1f%%), hold buffers %d with %.1f um2 (%.1f%% of cell area %.1f um2)" \
        $cells $slvt [expr {100.0 * $slvt / $cells}] $hold_buffers $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
    close $report
    puts [exec cat $::reports/${stage}_cells.rpt]
}
