# ECO: what the edit stage (flow/eco.tcl) and the finishing stage (flow/eco_finish.tcl) share: the
# summary, the sign-off parasitics of the base, the timing figures and the spare cells.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $eco/eco.rpt $summary_mode]
proc note {text} {
    puts $::summary $text
    puts $text
}
set slew_target [expr {(100 - $::env(ECO_SLEW_MARGIN)) / 100.0 * 110}]
note "base [file normalize $::env(ECO_BASE_DB)], parasitics [file normalize $::env(ECO_PARASITICS)]"
note "hold margin $::env(ECO_HOLD_MARGIN) ps, setup margin $::env(ECO_SETUP_MARGIN) ps, data transition target $slew_target ps,\
    spare reach $::env(ECO_SPARE_REACH) um, cap $::env(ECO_EDIT_LIMIT)% of cells"

# SIGN-OFF PARASITICS
# The base is timed on its own sign-off extraction, which must be of this database: no older than it,
# and with parasitics on every net that has loads. A SPEF of another layout leaves most nets bare.
proc check_parasitics {spef} {
    if {![file readable $spef]} { error "no sign-off parasitics at $spef" }
    if {[file mtime $spef] < [file mtime $::env(ECO_BASE_DB)]} { error "$spef is older than $::env(ECO_BASE_DB)" }
    read_spef $spef
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} { error "cannot read the parasitic annotation report" }
    if {$partial} { error "$partial drivers have parasitics on part of their net only in $spef" }
    set bare 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr bare }
    }
    if {$bare} { error "$bare nets with loads have no parasitics in $spef" }
}
set spefs {}
foreach corner $timing_corners {
    dict set spefs $corner $::env(ECO_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
    # The finishing stage reads the base's extraction for the nets that the ECO left alone; the edit
    # stage has checked it against the base already, and the changed nets are extracted again.
    if {$summary_mode eq "w"} { check_parasitics [dict get $spefs $corner] }
}
dict for {corner spef} $spefs { read_spef -corner $corner $spef }

# Worst slack of a corner, over every endpoint and over the register and macro endpoints alone.
proc worst {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set all ""
    set inside ""
    foreach path $paths {
        set entry [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        if {$all eq ""} { set all $entry }
        if {$inside eq "" && [string first / [lindex $entry 1]] >= 0} { set inside $entry }
    }
    if {$all eq ""} { error "no $delay path at $corner" }
    if {$inside eq ""} { return [format "%+.2f ps (%s; no register or macro among the worst ten)" {*}$all] }
    format "%+.2f ps (%s; registers and macros %+.2f ps, %s)" {*}$all {*}$inside
}

proc figures {label} {
    with_output_to_variable slews { report_check_types -max_slew }
    if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $slews -> pin limit slew]} {
        error "cannot read the slew report"
    }
    note "$label:"
    note "  setup SS [worst max slow]"
    note "  hold FF  [worst min fast]"
    note "  hold SS  [worst min slow]"
    note [format "  data slew %.1f ps at %s, limit %.0f ps" $slew $pin $limit]
}

# Input pins whose transition exceeds the target, from the slew check run against the target.
proc slow_pins {} {
    set_max_transition $::slew_target [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators -no_line_splits }
    set_max_transition 110 [current_design]
    set pins {}
    foreach {match pin limit slew} [regexp -all -line -inline {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $text] {
        lappend pins [list $pin $slew]
    }
    return $pins
}

proc hold_ends {margin} {
    set ends {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
        }
    }
    return $ends
}

# SPARES
# A spare is free while every input sits on its cluster's tie net.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { return 0 }
    }
    return 1
}
set free_spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> type] || $type eq "tie"} continue
    if {[is_free $inst]} { dict lappend free_spares $type $inst }
}
set spare_total 0
dict for {type insts} $free_spares { incr spare_total [llength $insts] }
if {!$spare_total} { error "no free spare cells in $::env(ECO_BASE_DB)" }
note "free spares: $spare_total ([join [lmap {type insts} $free_spares { format "%s %d" $type [llength $insts] }] {, }])"

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc nearest_spare {type point} {
    set best ""
    set best_distance 0
    foreach inst [dict get $::free_spares $type] {
        lassign [center $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    list $best $best_distance
}

proc take_spare {inst} {
    regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> type
    set remaining [dict get $::free_spares $type]
    dict set ::free_spares $type [lsearch -all -inline -not -exact $remaining $inst]
}

proc db_iterm {pin_name} {
    set at [string last / $pin_name]
    set inst [$::block findInst [string range $pin_name 0 $at-1]]
    if {$inst eq "NULL"} { return "NULL" }
    $inst findITerm [string range $pin_name $at+1 end]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

