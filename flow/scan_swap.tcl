source flow/load.tcl
read_db $build/2_floorplan.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt, which has the same QN output, so function and
# polarity stay. Synchronizer flops keep their plain cells. The scan inputs stay open until the chains
# are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizers [synchronizer_flops]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {$inst in $synchronizers} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
}
global_connect

# AREA AFTER THE SWAP
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master getName] eq $::env(TAP_CELL_NAME)} { incr taps }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $reports/scan_area.rpt w]
puts $report [format "scan flops %d, synchronizer flops left plain %d, taps and end caps %d" $swapped [llength $synchronizers] $taps]
puts $report [format "cells %.1f um2, macros %.1f um2, core %.1f um2 (%.3f x %.3f um), utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $reports/scan_area.rpt]

write_db $build/3_scan.odb
