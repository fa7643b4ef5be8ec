set timing_corners {slow fast}
source flow/load.tcl
read_db $build/4_place.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The platform estimates clock wires at the resistance of a thin layer. The tree's wires go on M5
# and above, so M5 gives a truer insertion delay. setRC.tcl is sourced with the constraints, so this
# follows every read of them.
proc clock_wires {} { set_wire_rc -clock -layer M5 }
clock_wires

set block [ord::get_db_block]
set db [ord::get_db]

# MACRO CLOCK GATES
# Each bank macro and each FFT delay-line port has its own clock gate in the RTL, whose output net
# holds only the macro clock pin. The gates leave the tree while it is built and take the place of
# a leaf buffer afterwards.
proc drives_macro_only {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![[[$iterm getInst] getMaster] isBlock]} { return 0 }
        incr sinks
    }
    return [expr {$sinks > 0}]
}

set macro_gates {}
set unit_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[drives_macro_only [[$inst findITerm GCLK] getNet]]} {
        lappend macro_gates $inst
    } else {
        lappend unit_gates $inst
    }
}

# CLOCK SOURCES
# The ports and the outputs of the unit clock gates (one per lane, the solver and the ingress datapath).
set source_nets {}
foreach port {core_clk l2_clk} {
    lappend source_nets [[$block findBTerm $port] getNet]
}
foreach inst $unit_gates {
    lappend source_nets [[$inst findITerm GCLK] getNet]
}

# MACRO CLOCK PINS
# The solver stores hang directly on the solver's gate. Like the macro gates, they leave the tree
# while it is built and join it at the nearest leaf of their own clock afterwards. Left on, they
# get a macro tree of their own, clocked far from the registers that drive and take their data.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ni $source_nets} continue
        lappend macro_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
foreach inst $macro_gates {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net ni $source_nets} { error "[$inst getName] is not clocked from a clock source" }
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_pins], [llength $macro_gates] of them through gates"

# UNIT AND WAY GATES
# The RTL instantiates the kit's smallest gate, which takes about 40 ps at SS into a tree. The delay
# ways of the FFT sit behind two gates in series, and the tree builder delays every other branch to
# match them, which put the mean register arrival 39 ps later than in release 1.2. SLVT x2 gates took
# it back to 321 ps (trial t13d).
set unit_gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
foreach inst $unit_gates {
    $inst swapMaster $unit_gate_master
}
detailed_placement

# CLOCK TREE
# SLVT buffers take about 50 ps off the insertion delay at SS, and the 5% derates on the clock paths
# shrink with it. They are under 1% of the cells.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL

# Leaves of a clock: the nets below its source net, through tree buffers, that reach a register.
# The walk stops at clock gates, whose own trees hang below them.
proc tree_leaves {net_name} {
    set leaves {}
    set nets [list [$::block findNet $net_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![$master isBlock]} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
}

# A macro clock pin loads its net with 25 fF, as much as half a leaf of registers. Each pin therefore
# gets a leaf buffer of its own. A gated pin has its clock gate in front of the pin, at x8 for a 35 ps
# edge into the pin. The x8 gate's clock input (5.9 fF) hung directly on the parent net gave up to
# 80 ps there at SS, so a buffer stays between the gate and the tree.
#
# The buffer is placed on the tapped net, at the pin of that net nearest the macro, and drives the long
# wire to the macro itself. The gated taps sit one or two levels above the register leaves, where the
# tree builder pads the ungated branches with chains of BUFx4 to match the way gates of the FFT. In
# release 1.3 the buffer stood at the macro, so each tap hung up to 66 um of wire on such a BUFx4 and
# delayed the bank and lane registers below it by up to 30 ps at SS. A gated pin gets the smallest of
# BUFx4, BUFx8 and BUFx12 that keeps the edges at its input and at the gate under the limit below. A
# pin with a single tap (the ungated ones) gets a BUFx12, or a BUFx16f where its edge needs it, and
# goes back in front of the pin where neither is fast enough (a copy of the register leaf buffer there
# gave a 90 ps edge).
#
# The tap sets the macro's clock arrival. An ungated pin's buffer is fed from the same net as the
# nearest register leaf buffer, so it is one stage from that net like the registers. A gated pin has
# two stages below its tap, buffer and gate, so its buffer is fed one level up, from the net that
# drives the parent of that leaf buffer. Tapped beside the leaf, as in release 1.1, the gate put the
# macro about 30 ps behind its registers at SS, which cost hold buffers on the macro inputs and setup
# on the macro reads.
set macro_buffer [$db findMaster BUFx12_ASAP7_75t_SL]
set tap_buffers [lmap name {BUFx4 BUFx8 BUFx12} { $db findMaster ${name}_ASAP7_75t_SL }]
set tap_targets [dict create]

proc place_on_tap {buffer net} {
    lassign [dict get $::tap_targets [$buffer getName]] target_x target_y
    set nearest ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match clkbuf_macro_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set place [list $x $y]
        }
    }
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
}

set macro_gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set step [expr {2 * [$block getDbUnitsPerMicron]}]
set macro_clock_pins {}
foreach entry $macro_pins {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        set pin $iterm
    } else {
        set gated_net [[$inst findITerm GCLK] getNet]
        $gated_net setSigType CLOCK
        foreach sink [$gated_net getITerms] {
            if {[$sink isInputSignal]} { set pin $sink }
        }
        set macro [$pin getInst]
    }
    set pin_x [[$pin getBBox] xMin]
    set pin_y [[$pin getBBox] yMin]
    set best ""
    foreach leaf [tree_leaves $net_name] {
        lassign [[leaf_driver $leaf] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of $net_name for [$macro getName]" }

    set sibling [leaf_driver $best]
    set taps [list [[$sibling findITerm A] getNet]]
    if {$inst ne $macro} {
        while {[llength $taps] < 3} {
            set parent [leaf_driver [lindex $taps end]]
            if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} break
            lappend taps [[$parent findITerm A] getNet]
        }
    }
    set tap [lindex $taps 0]
    set name [$macro getId]_[[$pin getMTerm] getName]
    set master [expr {$inst eq $macro ? $macro_buffer : [lindex $tap_buffers 0]}]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set side [expr {[$macro getOrient] eq "R0" ? -1 : 1}]
    $buffer setLocation [expr {$pin_x + $side * $step}] $pin_y
    $buffer setPlacementStatus PLACED
    dict set tap_targets [$buffer getName] [list [expr {$pin_x + $side * $step}] $pin_y]
    if {$inst ne $macro} {
        $inst swapMaster $macro_gate_master
        $inst setLocation [expr {$pin_x + $side * $step}] $pin_y
        $inst setPlacementStatus PLACED
    }
    place_on_tap $buffer $tap
    puts "[$macro getName]/[[$pin getMTerm] getName] on [$buffer getName], beside [$sibling getName]"
    lappend macro_clock_pins [list "[$macro getName]/[[$pin getMTerm] getName]" $buffer $taps]
}
detailed_placement

# TRUNK
# The first levels below core_clk run east along mid-height and branch north and south. The report
# lists where they stand.
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set report [open $reports/cts_trunk.rpt w]
set nets [list [[$block findBTerm core_clk] getNet]]
for {set level 0} {$level < 5} {incr level} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] x y
            puts $report [format "level %d  %-28s x %6.1f um, %+5.1f um from mid-height" \
                $level [$inst getName] [expr {double($x) / $dbu}] [expr {double($y - $middle) / $dbu}]]
            lappend next [[$inst findITerm Y] getNet]
        }
    }
    set nets $next
}
close $report

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which the constraints find
# only once the tree stands.
set ::clock_tree_built 1
read_constraints
clock_wires
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt

# MACRO CLOCK ARRIVAL
# A gated macro pin may be tapped on the net of its nearest register leaf buffer or one or two levels
# up. The pins are taken one after the other, each tap is timed with the taps chosen so far, and each
# pin keeps the one that clocks it nearest the mean arrival at the core_clk registers at SS. Timing
# all pins at one level together misjudged them by up to 60 ps, because taps that share a net load it.
proc pin_arrival {pin corner} {
    set pattern [string map {[ \\[ ] \\]} $pin]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pattern]]
    set values {}
    foreach {match early late} [regexp -all -inline {\^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        lappend values [expr {($early + $late) / 2}]
    }
    if {![llength $values]} { error "no rising arrival at $pin" }
    return [tcl::mathfunc::max {*}$values]
}

proc connect_tap {buffer tap} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne $tap} {
        $input disconnect
        $input connect $tap
        place_on_tap $buffer $tap
    }
}

proc tap_slew {buffer} {
    set slew [get_property [get_pins [$buffer getName]/A] slew_max]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }
    return $slew
}

proc macro_offset {pin} { expr {[pin_arrival $pin slow] - $::register_mean} }

# A tap high in the tree can lie far from its macro, and the edge at the buffer or the gate then breaks
# the 60 ps clock limit (90 ps at SS in the first build). These estimates read that edge about 15%
# slower than the sign-off's extraction, so a tap is taken only while both edges here stay under 55 ps.
set tap_slew_limit 55
set register_mean [mean_clock_arrival core_clk slow]
set report [open $reports/cts_macro_clock.rpt w]
puts $report [format "mean core_clk register arrival at SS %.1f ps" $register_mean]
foreach entry $macro_clock_pins {
    lassign $entry pin buffer taps
    if {[llength $taps] > 1} continue
    foreach master {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
        $buffer swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set slew [tap_slew $buffer]
        if {$slew <= $tap_slew_limit} break
    }
    if {$slew > $tap_slew_limit} {
        $buffer swapMaster $macro_buffer
        $buffer setLocation {*}[dict get $tap_targets [$buffer getName]]
    }
    puts $report [format "single tap %-56s %s, slew %.1f ps" $pin [[$buffer getMaster] getName] $slew]
}
set pending {}
foreach entry $macro_clock_pins {
    if {[llength [lindex $entry 2]] > 1} { lappend pending $entry }
}
for {set pass 1} {$pass <= 3 && [llength $pending]} {incr pass} {
    foreach entry $pending {
        lassign $entry pin buffer taps
        set tried {}
        set slews {}
        set sizes {}
        foreach tap $taps {
            connect_tap $buffer $tap
            foreach master $tap_buffers {
                $buffer swapMaster $master
                estimate_parasitics -placement
                set slew [tap_slew $buffer]
                if {$slew <= $tap_slew_limit} break
            }
            lappend tried [macro_offset $pin]
            lappend slews $slew
            lappend sizes $master
        }
        set best 0
        for {set level 1} {$level < [llength $taps]} {incr level} {
            if {[lindex $slews $level] > $tap_slew_limit} continue
            if {abs([lindex $tried $level]) < abs([lindex $tried $best])} { set best $level }
        }
        connect_tap $buffer [lindex $taps $best]
        $buffer swapMaster [lindex $sizes $best]
        puts $report [format "pass %d %-60s level %d, %s, tried %s ps, slews %s ps" $pass $pin $best \
            [[lindex $sizes $best] getName] [join [lmap value $tried { format %+.1f $value }] " "] \
            [join [lmap value $slews { format %.1f $value }] " "]]
    }

    # A tap chosen later loads the nets above the earlier ones, so a pin that has moved off by more
    # than 10 ps is taken again.
    estimate_parasitics -placement
    set moved {}
    foreach entry $pending {
        if {abs([macro_offset [lindex $entry 0]]) > 10} { lappend moved $entry }
    }
    set pending $moved
}
estimate_parasitics -placement
set offsets {}
foreach entry $macro_clock_pins {
    set pin [lindex $entry 0]
    set offset [macro_offset $pin]
    lappend offsets $offset
    puts $report [format "%-60s %+6.1f ps" $pin $offset]
}
puts $report [format "macro pins %d, offset from %+.1f to %+.1f ps, mean %+.1f ps" [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
close $report
detailed_placement
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_before_repair.rpt
report_tns >> $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt

# TIMING REPAIR
# Hold is repaired at both corners with a margin over the constraints' own 5 ps, because the
# extracted wires at sign-off read a little differently from these estimates.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $reports/cts_slack.rpt
report_tns >> $reports/cts_slack.rpt
report_worst_slack -min >> $reports/cts_slack.rpt
report_design_area >> $reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt

source flow/repair_reports.tcl
report_repairs cts

write_db $build/5_cts.odb
