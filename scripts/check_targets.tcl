# The targets hold at the slow corner, so only its libraries are loaded.
set timing_corners slow
source flow/load.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results {}
set failed 0
set unmeasured 0
set missed 0

proc result {name figure target status {note ""}} {
    lappend ::results [format "%-28s %-16s %-18s %-13s %s" $name $figure $target $status $note]
    if {$status eq "FAIL"} { incr ::failed }
    if {$status eq "NOT MEASURED"} { incr ::unmeasured }
    if {$status eq "MISS"} { incr ::missed }
}

# LISTED MISSES
# A target that the release misses stays judged. It is listed in tests/listed_misses.txt with the
# figure it reached and the reason, prints MISS, and fails again as soon as the figure is worse.
set listed_misses {}
set listed_file [expr {[info exists ::env(LISTED_MISSES)] ? $::env(LISTED_MISSES) : "tests/listed_misses.txt"}]
set handle [open $listed_file]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+(.+)$} $line -> name figure reason]} { error "cannot read '$line' in $listed_file" }
    dict set listed_misses $name [list $figure $reason]
}
close $handle
proc judged {name figure met} {
    if {$met} { return PASS }
    if {[dict exists $::listed_misses $name] && $figure <= [lindex [dict get $::listed_misses $name] 0] + 1e-9} {
        return MISS
    }
    return FAIL
}
proc number {value what} {
    if {![string is double -strict $value]} { error "cannot read $what (got '$value')" }
    return $value
}
proc master_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# CELL CENSUS
# Fill and decap cells are left out of every figure. Taps count towards utilization only, because they
# have no threshold voltage to choose.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set cell_count 0
set slvt_count 0
set slvt_area 0.0
set hold_prefix [expr {[info exists ::env(HOLD_BUFFER_PREFIX)] ? $::env(HOLD_BUFFER_PREFIX) : "hold"}]
set hold_count 0
set hold_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    set area [master_area $inst]
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    # Spare cells and their ties are counted on their own, beside the design's cells.
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt_count
        set slvt_area [expr {$slvt_area + $area}]
    }
    if {[string match $hold_prefix* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$core_area <= 0 || $cell_count == 0} { error "cannot read the core area or the cells of $::env(CHECK_DB)" }

# UTILIZATION
# The outline is sized from the area after the scan swap, taps included, so the 50% target is judged on
# the scan step's own report of the same build. Port buffers, repair, the tree and hold buffers add to
# the database's figure, which is only printed.
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} { incr tree_buffers }
}
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set utilization_note [format "(cells %.0f, taps %.0f, macros %.0f of %.0f um2)" $cell_area $tap_area $macro_area $core_area]
set spare_utilization [expr {100 * ($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]
# The spares' limit is a share of the final cells, which the tree, repair and hold buffers add to, so
# before the tree it is only printed.
if {$spare_count} {
    set spare_share [expr {100 * $spare_area / $cell_area}]
    set spare_note [format "(%d spare and tie cells, %.1f um2, of %.1f um2 of other cells)" $spare_count $spare_area $cell_area]
    if {$tree_buffers} {
        result spare_area [format "%.2f %%" $spare_share] "<= 1.5 %" [expr {$spare_share <= 1.5 ? "PASS" : "FAIL"}] $spare_note
    } else {
        result spare_area_placed [format "%.2f %%" $spare_share] "figure" FIGURE "$spare_note, before the tree"
    }
}
if {$tree_buffers} {
    result utilization [format "%.1f %%" $utilization] "figure" FIGURE "$utilization_note, after the clock tree and repair, without spares"
    result utilization_spares [format "%.1f %%" $spare_utilization] "figure" FIGURE "with the spare cells"
} else {
    result utilization_placed [format "%.1f %%" $utilization] "figure" FIGURE "$utilization_note, with port and repair buffers"
    set scan_report [file join [file dirname $::env(CHECK_DB)] reports scan_area.rpt]
    set scan_utilization ""
    if {[file exists $scan_report]} {
        set handle [open $scan_report]
        regexp {utilization ([0-9.]+)%} [read $handle] -> scan_utilization
        close $handle
    }
    if {$scan_utilization eq ""} {
        result utilization "N/A" "50 +- 2 %" FAIL "(no utilization in $scan_report)"
    } else {
        set scan_utilization [format %.1f $scan_utilization]
        set status [judged utilization $scan_utilization [expr {abs($scan_utilization - 50) <= 2}]]
        set note "(after the scan swap, $scan_report)"
        if {$status eq "MISS"} {
            set note "(after the scan swap, $scan_report; listed miss up to [lindex [dict get $listed_misses utilization] 0] %: [lindex [dict get $listed_misses utilization] 1])"
        }
        result utilization "$scan_utilization %" "50 +- 2 %" $status $note
    }
}

# THRESHOLD VOLTAGE
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
result slvt_share_count [format "%.1f %%" $slvt_share] "<= 35 %" [expr {$slvt_share <= 35 ? "PASS" : "FAIL"}] \
    "($slvt_count of $cell_count standard cells)"
result slvt_share_area [format "%.1f %%" [expr {100 * $slvt_area / $cell_area}]] "figure" FIGURE \
    [format "(%.0f of %.0f um2)" $slvt_area $cell_area]

# HOLD BUFFERS
# Hold repair names every buffer it inserts with its own prefix, so the count misses hold buffers that a
# later step has renamed or resized into another cell.
set hold_share [expr {100 * $hold_area / $cell_area}]
result hold_buffer_area [format "%.2f %%" $hold_share] "< 10 %" [expr {$hold_share < 10 ? "PASS" : "FAIL"}] \
    [format "(%d cells named %s*, %.1f um2)" $hold_count $hold_prefix $hold_area]

# CLOCK NETWORK
# Each clock is followed from its port through buffers, inverters and clock gates. A clock is taken to
# have a tree only when a buffer or inverter drives part of it.
set clock_ports {core_clk l2_clk}
proc clock_network {port} {
    set pins {}
    set buffers 0
    set largest 0
    set waiting [list [get_nets -of_objects [get_ports $port]]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        set loads 0
        foreach pin [get_pins -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} continue
            incr loads
            set cell [get_cells -of_objects $pin]
            set reference [get_property $cell ref_name]
            if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $reference]} continue
            if {![string match ICG* $reference]} { incr buffers }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} { lappend waiting $next }
            }
        }
        set largest [expr {max($largest, $loads)}]
    }
    return [list $pins $buffers $largest]
}
set tree_built 1
set no_tree_reason {}
foreach port $clock_ports {
    lassign [clock_network $port] pins($port) buffers largest
    if {$buffers == 0} {
        set tree_built 0
        lappend no_tree_reason "$port reaches [llength $pins($port)] pins with no buffer, $largest on one net"
    }
}

# TIMING SETUP
# The constraints take the mean clock arrival once the tree is built. Routed wires are extracted, and
# otherwise the placement estimate stands in. CHECK_PARASITICS=estimate takes the estimate on a routed
# database too, because extraction refuses a layout with shorts.
set clock_tree_built $tree_built
read_constraints
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
if {$routed && [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "sign-off extraction at SS"
} elseif {$routed && !([info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "estimate")} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# CLOCK TRANSITION
# Every pin of the clock network counts, from the port to the register clock pins. The libraries loaded
# are the slow corner's.
if {!$tree_built} {
    result clock_transition_ss "N/A" "<= 60 ps" "NOT MEASURED" "(no clock tree: [join $no_tree_reason {, }])"
} else {
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    foreach port $clock_ports {
        foreach pin $pins($port) {
            set slew [number [get_property $pin slew_max] "the slew at [get_full_name $pin]"]
            incr count
            if {$slew > 60} { incr over }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    result clock_transition_ss [format "%.1f ps" $worst] "<= 60 ps" [expr {$worst <= 60 ? "PASS" : "FAIL"}] \
        "($over of $count clock pins over 60 ps, worst at $worst_pin, $parasitics)"
}

# INSERTION DELAY AND SKEW
# The latency of a register is taken midway between its early and late arrival, so that the derates
# cancel. Skew is the spread over every register of the clock, macros included. Port registers are
# those on paths from or to the clock's own data ports, measured from their mean.
set port_groups {
    core_clk {{in_valid in_data* in_trp* in_occ* in_cfg in_last} {in_ready}}
    l2_clk {{res_ready} {res_valid res_data* res_last}}
}
foreach port $clock_ports {
    if {!$tree_built} {
        result ${port}_insertion "N/A" "figure" "NOT MEASURED" "(no clock tree)"
        result ${port}_skew "N/A" "figure" "NOT MEASURED" "(no clock tree)"
        result ${port}_port_skew "N/A" "figure" "NOT MEASURED" "(no clock tree)"
        continue
    }
    set latency {}
    foreach pin [all_registers -rise_clock [get_clocks $port] -edge_triggered -clock_pins] {
        set early [number [get_property $pin arrival_min_rise] "the early clock arrival at [get_full_name $pin]"]
        set late [number [get_property $pin arrival_max_rise] "the late clock arrival at [get_full_name $pin]"]
        dict set latency [get_full_name [get_cells -of_objects $pin]] [expr {($early + $late) / 2}]
    }
    if {[dict size $latency] == 0} { error "no register clock pins found on $port" }
    set values [dict values $latency]
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    result ${port}_insertion [format "%.1f ps" $mean] "figure" FIGURE \
        [format "(mean of %d registers, %.1f to %.1f ps, %s)" [llength $values] $lowest $highest $parasitics]
    result ${port}_skew [format "%.1f ps" [expr {$highest - $lowest}]] "figure" FIGURE "(largest less smallest latency)"

    lassign [dict get $port_groups $port] inputs outputs
    set port_registers {}
    foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
        lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to [get_ports $outputs] -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        lappend port_registers [get_full_name [get_cells -of_objects $start]]
    }
    set spread 0.0
    set counted 0
    foreach cell [lsort -unique $port_registers] {
        if {![dict exists $latency $cell]} continue
        set spread [expr {max($spread, abs([dict get $latency $cell] - $mean))}]
        incr counted
    }
    if {$counted == 0} { error "no port registers found on $port" }
    result ${port}_port_skew [format "%.1f ps" $spread] "figure" FIGURE \
        "(largest distance from the mean of $counted port registers)"
}

# MACRO CLOCK GATES
# Every bank and FFT macro clock pin must be driven by a clock gate of its own. Once the tree is built,
# the gate must be the ICGx8DC that the clock tree step puts in front of the pin.
set gated_pins 0
set gate_faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![regexp {^(fakeram7_128x64|fakeregfile_)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend gate_faults "$name unconnected"
            continue
        }
        set drivers {}
        set sinks 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
            if {[$other isInputSignal]} { incr sinks }
        }
        set driver_master [expr {[llength $drivers] == 1 ? [[[lindex $drivers 0] getMaster] getName] : ""}]
        if {![string match ICG* $driver_master]} {
            lappend gate_faults "$name not driven by a clock gate"
        } elseif {$sinks != 1} {
            lappend gate_faults "$name shares its gate with [expr {$sinks - 1}] more pins"
        } elseif {$tree_built && $driver_master ne "ICGx8DC_ASAP7_75t_SL"} {
            lappend gate_faults "$name on $driver_master"
        } else {
            incr gated_pins
        }
    }
}
set gate_target "24 pins, [expr {$tree_built ? "ICGx8DC" : "one gate each"}]"
set gate_status [expr {$gated_pins == 24 && [llength $gate_faults] == 0 ? "PASS" : "FAIL"}]
result macro_clock_gates "$gated_pins pins" $gate_target $gate_status \
    [expr {[llength $gate_faults] ? "([join [lrange $gate_faults 0 3] {, }])" : ""}]

# SUMMARY
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
set lines [concat [list [format "%-28s %-16s %-18s %-13s %s" target figure limit result note]] $results]
lappend lines "database $::env(CHECK_DB): $failed failed, $missed listed misses, $unmeasured not measured"
if {$report ne ""} {
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
}
puts [join $lines \n]
if {$failed} { error "$failed targets missed" }
