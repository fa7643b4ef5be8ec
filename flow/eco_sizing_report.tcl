set base $::env(SIGNOFF_BASE)
set sizing $::env(SIZING_DIR)
set modes {func shift}
set classes {crossbar macro_inputs macro_outputs scan ports other}
set class_names {
    crossbar "crossbar and bank read"
    macro_inputs "macro inputs"
    macro_outputs "macro outputs to operand and lane registers"
    scan "scan"
    ports "ports"
    other "other"
}

proc read_lines {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set handle [open $path]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    return $lines
}

# ECO LIMITS
set eco_text [join [read_lines $::env(SDC_ECO)] \n]
if {![regexp {set_clock_uncertainty -hold (\S+)} $eco_text -> eco_hold]} { error "no hold uncertainty in $::env(SDC_ECO)" }
if {![regexp {set_max_transition (\S+) \[current_design\]} $eco_text -> eco_slew]} { error "no max transition in $::env(SDC_ECO)" }

# CLASSES AND UNITS
# A hold endpoint takes the first class that fits its worst path. Nets are classed by the session.
proc end_class {end start} {
    set end_cell [lindex [split $end /] 0]
    set start_cell [lindex [split $start /] 0]
    if {[regexp {/S[IE]$} $end] || [string match scan_* $end] || [string match scan_* $start]} { return scan }
    if {[string first / $end] < 0 || [string first / $start] < 0} { return ports }
    if {[string match *u_macro $end_cell]} { return macro_inputs }
    if {[string match *u_macro $start_cell] && [regexp {^(u_xbar\.operand|g_lane)} $end_cell]} { return macro_outputs }
    if {[string match u_xbar.* $end_cell]} { return crossbar }
    return other
}

proc unit {name} {
    if {$name in {- ""}} { return - }
    if {[string first / $name] < 0} { return "port $name" }
    foreach {pattern label} {
        {^g_trp\[(\d)\]\.u_bank\.g_buffer\[(\d)\]} "bank %s buffer %s"
        {^g_trp\[(\d)\]} "bank %s"
        {^g_lane\[(\d)\]} "lane %s"
        {^u_xbar} crossbar {^u_solver} solver {^u_ingress} ingress {^u_sched} scheduler {^u_result_fifo} "result FIFO"
    } {
        set found [regexp -inline $pattern $name]
        if {[llength $found]} { return [format $label {*}[lrange $found 1 end]] }
    }
    return "top level"
}

# SIGN-OFF REPORTS
# Each endpoint keeps its worst slack over the modes, moved to the ECO's hold uncertainty.
set signoff_hold {}
foreach mode $modes {
    foreach corner {SS FF} {
        set uncertainty {}
        set count 0
        foreach line [read_lines $base/timing/$mode/$corner/sta.tsv] {
            set fields [split $line \t]
            if {[lrange $fields 0 2] eq {sdc set_clock_uncertainty -hold}} {
                lappend uncertainty [expr {1000.0 * [lindex $fields 3]}]
            }
            if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} continue
            lassign [lrange $fields 4 6] slack end start
            if {![string is double -strict $slack]} { error "unparsed slack line in $base/timing/$mode/$corner/sta.tsv: $line" }
            lappend rows [list [expr {1000.0 * $slack}] $end $start]
            incr count
        }
        if {!$count} { error "no hold slack in $base/timing/$mode/$corner/sta.tsv" }
        set uncertainty [lsort -unique $uncertainty]
        if {[llength $uncertainty] != 1} { error "$mode $corner: hold uncertainty is not one value: $uncertainty" }
        set shift [expr {$eco_hold - [lindex $uncertainty 0]}]
        lappend base_uncertainty [lindex $uncertainty 0]
        foreach row $rows {
            lassign $row slack end start
            set slack [expr {$slack - $shift}]
            set key [list $corner $end]
            if {![dict exists $signoff_hold $key] || $slack < [lindex [dict get $signoff_hold $key] 0]} {
                dict set signoff_hold $key [list $slack $start $mode]
            }
        }
        unset rows
    }
}

set signoff_slew {}
foreach mode $modes {
    set report $base/timing/$mode/SS/max_slew.rpt
    set found 0
    foreach line [read_lines $report] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit slew]} {
            dict set signoff_slew $mode [list [expr {1000.0 * $slew}] $pin [expr {1000.0 * $limit}]]
            set found 1
            break
        }
    }
    if {!$found} { error "no worst slew in $report" }
}

# OWN ANALYSIS
set own_hold {}
set own_slew {}
foreach mode $modes {
    foreach corner {SS FF} {
        set path $sizing/${mode}_$corner.tsv
        set lines [read_lines $path]
        if {[lindex $lines end] ne "end"} { error "$path is cut short" }
        foreach line $lines {
            set fields [split $line \t]
            switch [lindex $fields 0] {
                hold {
                    lassign [lrange $fields 1 3] slack end start
                    set key [list $corner $end]
                    if {![dict exists $own_hold $key] || $slack < [lindex [dict get $own_hold $key] 0]} {
                        dict set own_hold $key [list $slack $start $mode]
                    }
                }
                setup_worst { dict set own_setup $mode $corner [lrange $fields 1 3] }
                setup_failing { dict set own_setup_failing $mode $corner [lindex $fields 1] }
                slew_worst { dict set own_slew_worst $mode $corner [lrange $fields 1 2] }
                slew {
                    if {$corner ne "SS"} continue
                    lassign [lrange $fields 1 7] slew net pin driver class end start
                    if {![dict exists $own_slew $net] || $slew > [lindex [dict get $own_slew $net] 0]} {
                        dict set own_slew $net [list $slew $pin $driver $class $end $mode]
                    }
                }
                session - annotation - end {}
                default { error "unparsed line in $path: $line" }
            }
        }
    }
}

# PLACES
# Instance origins and port pins of the base DEF, in microns.
set wanted {}
dict for {key value} $own_hold {
    if {[lindex $value 0] < 10} { dict set wanted [lindex [split [lindex $key 1] /] 0] 1 }
}
dict for {net value} $own_slew { dict set wanted [lindex [split [lindex $value 2] /] 0] 1 }
set handle [open $::env(SIZING_DEF)]
set section ""
set places {}
set pin ""
while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^(COMPONENTS|PINS) } $line -> section]} continue
    if {[string match "END *" $line]} {
        set section ""
        if {$line eq "END PINS" && [dict size $places]} break
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
        set name [string map {\\ {}} $name]
        if {[dict exists $wanted $name]} { dict set places $name [list $x $y] }
    } elseif {$section eq "PINS"} {
        if {[regexp {^\s*- (\S+)} $line -> pin]} { set pin [string map {\\ {}} $pin] }
        if {[regexp {\+ PLACED \( (-?\d+) (-?\d+) \)} $line -> x y]} { dict set places $pin [list $x $y] }
    }
}
close $handle
if {![info exists dbu]} { error "no UNITS in $::env(SIZING_DEF)" }

proc place {name} {
    set cell [lindex [split $name /] 0]
    if {![dict exists $::places $cell]} { return "-" }
    lassign [dict get $::places $cell] x y
    format "%.1f, %.1f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# REPORT
set out [open $::env(SIZING_REPORT) w]
puts $out "ECO sizing of $::env(SIZING_DEF) against $base"
puts $out [format "ECO limits: hold uncertainty %s ps (base %s ps), data transition %s ps" $eco_hold \
    [join [lsort -unique -real $base_uncertainty] ", "] $eco_slew]
puts $out ""

puts $out "SIGN-OFF REPORTS, base hold slack less the added uncertainty, worst over both modes"
set counts {}
dict for {key value} $signoff_hold {
    lassign $key corner end
    lassign $value slack start
    set class [end_class $end $start]
    if {$slack < 0} { dict incr counts "$class $corner" }
}
set over_limit {}
dict for {mode entry} $signoff_slew {
    lassign $entry slew pin
    if {$slew > $eco_slew} { lappend over_limit "$mode $pin [format %.1f $slew]" }
}
puts $out [format "%-46s %12s %12s %14s" class "hold<0 FF" "hold<0 SS" "slew>$eco_slew SS"]
foreach class $classes {
    set slew_count [expr {[llength $over_limit] ? "see own" : 0}]
    puts $out [format "%-46s %12d %12d %14s" [dict get $class_names $class] \
        [expr {[dict exists $counts "$class FF"] ? [dict get $counts "$class FF"] : 0}] \
        [expr {[dict exists $counts "$class SS"] ? [dict get $counts "$class SS"] : 0}] $slew_count]
}
foreach corner {FF SS} {
    set worst ""
    dict for {key value} $signoff_hold {
        if {[lindex $key 0] ne $corner} continue
        if {$worst eq "" || [lindex $value 0] < [lindex $worst 0]} { set worst [concat $value [list [lindex $key 1]]] }
    }
    lassign $worst slack start mode end
    puts $out [format "worst hold %s: %+.2f ps (%s) %s from %s" $corner $slack $mode $end $start]
}
dict for {mode entry} $signoff_slew {
    lassign $entry slew pin limit
    puts $out [format "worst data slew SS %s: %.1f ps at %s (report limit %.0f ps)" $mode $slew $pin $limit]
}
puts $out ""

puts $out "OWN ANALYSIS WITH THE ECO CONSTRAINTS, worst over both modes"
set counts {}
set near_hold {}
dict for {key value} $own_hold {
    lassign $key corner end
    lassign $value slack start
    set class [end_class $end $start]
    set band [expr {$slack < 0 ? "fail" : $slack < 5 ? "near5" : $slack < 10 ? "near10" : ""}]
    if {$band eq ""} continue
    dict incr counts "$class $corner $band"
    lappend near_hold [list $slack $corner $end $start $class [lindex $value 2]]
}
set near_slew {}
dict for {net value} $own_slew {
    lassign $value slew pin driver class end mode
    set band [expr {$slew > $eco_slew ? "fail" : $slew > $eco_slew - 5 ? "near5" : $slew > $eco_slew - 10 ? "near10" : ""}]
    if {$band eq ""} continue
    dict incr counts "$class slew $band"
    lappend near_slew [list $slew $net $pin $driver $class $end $mode]
}
proc count {key} { expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0} }
puts $out [format "%-46s %25s %25s %25s" "" "hold FF, ps" "hold SS, ps" "slew SS, ps"]
puts $out [format "%-46s %8s %8s %8s %8s %8s %8s %8s %8s %8s" class <0 0-5 5-10 <0 0-5 5-10 \
    >$eco_slew [expr {$eco_slew - 5}]-$eco_slew [expr {$eco_slew - 10}]-[expr {$eco_slew - 5}]]
foreach class $classes {
    set row [list [dict get $class_names $class]]
    foreach corner {FF SS slew} {
        foreach band {fail near5 near10} { lappend row [count "$class $corner $band"] }
    }
    puts $out [format "%-46s %8d %8d %8d %8d %8d %8d %8d %8d %8d" {*}$row]
}
foreach mode $modes {
    foreach corner {SS FF} {
        lassign [dict get $own_setup $mode $corner] slack end start
        lassign [dict get $own_slew_worst $mode $corner] slew pin
        puts $out [format "%s %s: worst setup %+.2f ps at %s (%d failing), worst data slew %.1f ps at %s" $mode $corner \
            $slack $end [dict get $own_setup_failing $mode $corner] $slew $pin]
    }
}
puts $out ""

puts $out "AGREEMENT, own hold slack against the sign-off's less the added uncertainty"
foreach corner {FF SS} {
    set largest {inside {0 -} ports {0 -}}
    set compared 0
    set only_signoff 0
    set only_own 0
    dict for {key value} $signoff_hold {
        if {[lindex $key 0] ne $corner} continue
        if {![dict exists $own_hold $key]} {
            incr only_signoff
            continue
        }
        incr compared
        set end [lindex $key 1]
        set kind [expr {[string first / $end] < 0 || [string first / [lindex $value 1]] < 0 ? "ports" : "inside"}]
        set difference [expr {[lindex [dict get $own_hold $key] 0] - [lindex $value 0]}]
        if {abs($difference) > abs([lindex [dict get $largest $kind] 0])} { dict set largest $kind [list $difference $end] }
    }
    dict for {key value} $own_hold {
        if {[lindex $key 0] eq $corner && ![dict exists $signoff_hold $key]} { incr only_own }
    }
    puts $out [format "%s: %d endpoints compared, only in sign-off %d, only own %d" $corner $compared $only_signoff $only_own]
    puts $out [format "  largest difference between registers and macros %+.3f ps at %s" {*}[dict get $largest inside]]
    puts $out [format "  largest difference on port paths %+.3f ps at %s" {*}[dict get $largest ports]]
}
puts $out ""

puts $out "HOLD NEAR MISSES, within 10 ps of the ECO limit, worst first (x, y of the cell in um)"
foreach entry [lsort -real -index 0 $near_hold] {
    lassign $entry slack corner end start class mode
    puts $out [format "%+7.2f %s %-5s %-62s %-14s %-24s from %s" $slack $corner $mode $end "([place $end])" [unit $end] $start]
}
puts $out ""

puts $out "TRANSITION NEAR MISSES, within 10 ps of the ECO limit at SS, worst first (x, y of the driver in um)"
foreach entry [lsort -real -decreasing -index 0 $near_slew] {
    lassign $entry slew net pin driver class end mode
    puts $out [format "%6.1f %-5s net %-10s at %-18s driver %-24s %-14s %-14s %-20s to %s" $slew $mode $net $pin $driver \
        "([place $driver])" $class [unit $end] $end]
}
close $out
puts [exec cat $::env(SIZING_REPORT)]
