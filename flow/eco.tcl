set timing_corners {slow fast}
source flow/load.tcl
set eco $::env(ECO)
set result $::env(ECO_RESULT)
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints
read_sdc $::env(ECO_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set summary_mode w
source flow/eco_common.tcl
figures "before, on the sign-off extraction"

# START STATE
# Every instance, fill included, is recorded, and none may change: the revision differs from the base
# in metal and via layers only. The wires are compared net by net after the routing step.
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
    if {$name in $::env(ECO_KEEP_NETS)} {
        lappend unserved [list transition $name $slew "wire that the held-wire step cannot cut" ""]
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
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $::env(ECO_KEEP_NETS)} {
        lappend unserved [list hold $pin $slack "wire that the held-wire step cannot cut" ""]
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

# CHANGED NETS
# The edit step changes pins only. Every wire stays as it was, and the held-wire routing step
# (flow/eco_route.tcl with scripts/eco_wires.py) routes the nets listed here, holding all others.
set touched_list [open $eco/touched_nets.txt w]
puts $touched_list [join [lsort [dict keys $touched]] \n]
close $touched_list
set unserved_list [open $eco/unserved.tsv w]
foreach entry $unserved { puts $unserved_list [join $entry \t] }
close $unserved_list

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


# DEF has no soft partial blockage, so the density strips stay in the database only.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
write_def $eco/edited.def
close $summary
