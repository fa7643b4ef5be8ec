set timing_corners {slow fast}
source flow/load.tcl
set eco $::env(ECO)
set result $::env(ECO_RESULT)
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints
read_sdc $::env(ECO_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $eco/eco.rpt w]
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
    check_parasitics [dict get $spefs $corner]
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
figures "before, on the sign-off extraction"

# START STATE
# Every instance, fill included, is recorded, and none may change: the revision differs from the base
# in metal and via layers only.
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set shape {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend shape [$wire getOpcode $index] [$wire getData $index]
    }
    return $shape
}
set wires {}
foreach net [$block getNets] {
    dict set wires [$net getName] [wire_shape $net]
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

# Puts a free spare buffer between a net and some of its loads. The spare's input leaves the tie net
# for the net, and its output drives a new net that takes the loads.
proc insert_spare {spare net loads} {
    set input [$spare findITerm A]
    set tie_net [$input getNet]
    # The base keeps spares and tie nets from repair. A connected spare is an ordinary cell.
    $spare setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $input disconnect
    $input connect $net
    set new_net [odb::dbNet_create $::block [$spare getName]_y]
    [$spare findITerm Y] connect $new_net
    foreach load $loads {
        $load disconnect
        $load connect $new_net
    }
    $tie_net setDoNotTouch 1
    take_spare $spare
    # The tie net's old wire still reaches the spare's input, so it is routed again as well.
    dict set ::touched [$tie_net getName] $tie_net
    dict set ::touched [$net getName] $net
    dict set ::touched [$new_net getName] $new_net
    return $new_net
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

# Setup slack at a load pin, or a large figure for a pin that no path reaches.
proc load_setup {iterm} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$pin eq ""} { return 1e6 }
    set slack [get_property $pin slack_max]
    expr {[string is double -strict $slack] ? $slack : 1e6}
}
# A spare adds its own delay and the detour of up to twice the reach in wire, about 25 ps at SS.
set transition_setup_need [expr {25 + $::env(ECO_SETUP_MARGIN)}]
set hold_setup_need [expr {40 + $::env(ECO_SETUP_MARGIN)}]

set touched {}
set edits {}
set unserved {}
set reach $::env(ECO_SPARE_REACH)
set core_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr core_cells }
}
set cap [expr {int($::env(ECO_EDIT_LIMIT) * $core_cells / 100.0)}]

# TRANSITION
# A net whose loads see more than the target gets the nearest free BUFx4f spare to its driver, which
# takes every load. The old driver keeps the wire to the spare's input only.
set slow_nets {}
foreach entry [slow_pins] {
    lassign $entry pin slew
    set iterm [db_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![dict exists $slow_nets [$net getName]] || $slew > [lindex [dict get $slow_nets [$net getName]] 1]} {
        dict set slow_nets [$net getName] [list $net $slew]
    }
}
note "nets over $slew_target ps before: [dict size $slow_nets]"
dict for {name entry} $slow_nets {
    lassign $entry net slew
    set driver [driver_of $net]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] || $driver eq "" || [$net isDoNotTouch]} {
        lappend unserved [list transition $name $slew "clock, port or fixed net" ""]
        continue
    }
    lassign [nearest_spare bufx4 [pin_center $driver]] spare distance
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set setup [tcl::mathfunc::min {*}[lmap iterm $loads { load_setup $iterm }]]
    # The old driver then drives the wire to the spare. A spare farther out than half the net's reach
    # from its driver would slow the driver's own edge instead.
    lassign [pin_center $driver] driver_x driver_y
    set span [tcl::mathfunc::max 0 {*}[lmap iterm $loads {
        lassign [pin_center $iterm] x y
        expr {abs($x - $driver_x) + abs($y - $driver_y)}
    }]]
    if {$spare ne "" && $distance > 0.5 * $span} {
        lappend unserved [list transition $name $slew "nearest free BUFx4f farther than half the net's reach\
            ([format %.1f $span] um)" [format "%.1f um" $distance]]
        continue
    }
    if {$spare eq "" || $distance > $reach || $setup < $::transition_setup_need || [llength $edits] >= $cap} {
        lappend unserved [list transition $name $slew "nearest free BUFx4f, setup at the loads [format %.1f $setup] ps" \
            [format "%.1f um" $distance]]
        continue
    }
    insert_spare $spare $net $loads
    lappend edits [list transition $name [$spare getName] [format %.1f $distance] [format %.1f $slew] [llength $loads]]
}

# HOLD
# An endpoint short of the hold margin gets the nearest free BUFx2 spare in front of its pin, if its
# setup slack can take the buffer's delay and the detour.
foreach {pin slack} [hold_ends $::env(ECO_HOLD_MARGIN)] {
    set iterm [db_iterm $pin]
    if {$iterm eq "NULL"} {
        lappend unserved [list hold $pin $slack "port" ""]
        continue
    }
    set setup [load_setup $iterm]
    # A crowded endpoint takes a BUFx4f once the BUFx2 spares in reach are used.
    lassign [nearest_spare bufx2 [pin_center $iterm]] spare distance
    if {$spare eq "" || $distance > $reach} { lassign [nearest_spare bufx4 [pin_center $iterm]] spare distance }
    if {$spare eq "" || $distance > $reach || $setup < $hold_setup_need || [llength $edits] >= $cap} {
        lappend unserved [list hold $pin $slack "nearest free BUFx2 or BUFx4f, setup [format %.1f $setup] ps" [format "%.1f um" $distance]]
        continue
    }
    insert_spare $spare [$iterm getNet] [list $iterm]
    lappend edits [list hold $pin [$spare getName] [format %.1f $distance] [format %.1f $slack] 1]
}

set edit_list [open $eco/edits.tsv w]
puts $edit_list "kind\tnet or pin\tspare\tdistance um\tbefore\tloads"
foreach edit $edits { puts $edit_list [join $edit \t] }
close $edit_list
note "edits: [llength $edits] spares connected ([llength [lsearch -all -index 0 $edits transition]] for transition,\
    [llength [lsearch -all -index 0 $edits hold]] for hold), cap $cap"
if {![llength $edits]} { error "no spare was connected" }

# ROUTING
# Only the nets whose pins changed lose their wires. The global router works incrementally on them,
# and the detailed router repairs around them.
set touched_list [open $eco/touched_nets.txt w]
puts $touched_list [join [lsort [dict keys $touched]] \n]
close $touched_list
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $eco/route_drc.rpt -verbose 1
set handle [open $eco/route_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle

# The router may shift the wires of a neighbour to make room. Such nets are listed.
set rerouted 0
set outside {}
foreach net [$block getNets] {
    set name [$net getName]
    set before [expr {[dict exists $wires $name] ? [dict get $wires $name] : ""}]
    if {[wire_shape $net] eq $before} continue
    incr rerouted
    if {[dict exists $touched $name]} continue
    lappend outside [list $name [$net getSigType]]
}
note "nets touched [dict size $touched], rerouted $rerouted ([llength $outside] outside the touched nets,\
    [llength [lsearch -all -index 1 $outside CLOCK]] of them clock nets), router markers $markers"
if {[llength $outside]} { note "  rerouted outside the touched nets: [lrange [lmap entry $outside { lindex $entry 0 }] 0 19]" }
if {$markers} { error "$markers routing violations are left" }

# BASE LAYERS
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend changed "added $name"
        continue
    }
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
        lappend changed "changed $name"
    }
}
if {[llength [$block getInsts]] != [dict size $start]} { lappend changed "instance count changed" }
if {[llength $changed]} { error "the base layers changed: [lrange $changed 0 9]" }
note "cells added, removed, moved or resized: 0 of [dict size $start] instances"

write_db $result.odb

# DEF has no soft partial blockage, so the density strips stay in the database only.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
write_def $result.def
write_verilog -remove_cells {FILLER*} $result.v

# TIMING AFTER THE ECO
# The untouched nets keep the sign-off extraction and the touched ones take the flow's, which is the
# nearest to what the sign-off will read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/extracted.spef
write_spef -nets [get_nets [lmap name [dict keys $touched] { string map {[ \\[ ] \\]} $name }]] $eco/touched.spef
dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
    read_spef -corner $corner $eco/touched.spef
}
figures "after, on the sign-off extraction and the touched nets extracted again"

# SHORT OF A MARGIN
# Each pin still over the transition target and each endpoint still short of the hold margin, with the
# distance from its driver or endpoint to the nearest spare of the type that would serve it.
set short [open $eco/short_of_margin.tsv w]
puts $short "kind\tpin\tfigure ps\tnearest free spare\tdistance um\tserved before"
set short_count 0
foreach entry [slow_pins] {
    lassign $entry pin slew
    set iterm [db_iterm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    set point [expr {$driver eq "" ? [pin_center $iterm] : [pin_center $driver]}]
    lassign [nearest_spare bufx4 $point] spare distance
    puts $short [format "transition\t%s\t%.1f\t%s\t%.1f\t%s" $pin $slew [expr {$spare eq "" ? "-" : [$spare getName]}] $distance \
        [expr {$net ne "NULL" && [dict exists $touched [$net getName]] ? "yes" : "no"}]]
    incr short_count
}
foreach {pin slack} [hold_ends $::env(ECO_HOLD_MARGIN)] {
    set iterm [db_iterm $pin]
    set distance "-"
    set spare_name "-"
    if {$iterm ne "NULL"} {
        lassign [nearest_spare bufx2 [pin_center $iterm]] spare distance
        set spare_name [expr {$spare eq "" ? "-" : [$spare getName]}]
        set distance [format %.1f $distance]
    }
    puts $short [format "hold\t%s\t%.1f\t%s\t%s\t-" $pin $slack $spare_name $distance]
    incr short_count
}
close $short
note "pins and endpoints short of a margin after: $short_count (short_of_margin.tsv)"
foreach entry $unserved { note "  not served: [join $entry {, }]" }
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $eco/setup_slow.rpt
foreach corner $timing_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $eco/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/electrical.rpt

foreach corner $timing_corners {
    read_spef -corner $corner $eco/extracted.spef
}
figures "after, on the flow's extraction"
close $summary
