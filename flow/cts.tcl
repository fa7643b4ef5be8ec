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
# gets a leaf buffer of its own, fed from the same net as the nearest leaf buffer of its clock and
# placed in front of the pin, so that the macro is clocked with the registers around it. A copy of
# that leaf buffer gave a 90 ps edge at the macro, so the buffer is a large one. A gated pin has its
# clock gate between that buffer and the pin, at x8 for a 35 ps edge into the pin. The x8 gate's
# clock input (5.9 fF) hung directly on the parent net gave up to 80 ps there at SS, four times the
# load of a BUFx12, so the buffer stays.
set macro_buffer [$db findMaster BUFx12_ASAP7_75t_SL]
set macro_gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set step [expr {2 * [$block getDbUnitsPerMicron]}]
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
    set name [$macro getId]_[[$pin getMTerm] getName]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set side [expr {[$macro getOrient] eq "R0" ? -1 : 1}]
    $buffer setLocation [expr {$pin_x + $side * $step}] $pin_y
    $buffer setPlacementStatus PLACED
    if {$inst ne $macro} {
        $inst swapMaster $macro_gate_master
        $inst setLocation [expr {$pin_x + $side * $step}] $pin_y
        $inst setPlacementStatus PLACED
        $buffer setLocation [expr {$pin_x + $side * 3 * $step}] $pin_y
    }
    puts "[$macro getName]/[[$pin getMTerm] getName] on [$buffer getName], beside [$sibling getName]"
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
report_worst_slack -max > $reports/cts_before_repair.rpt
report_tns >> $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt

# TIMING REPAIR
# Hold is repaired at both corners with a margin over the constraints' own 5 ps, because the
# extracted wires at sign-off read a little differently from these estimates.
repair_timing -setup -setup_margin 10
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
