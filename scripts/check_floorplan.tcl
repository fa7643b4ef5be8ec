source flow/load.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}
proc fail {text} { lappend ::failures $text }
proc area {box} { expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu} }
proc overlap {a b} {
    set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$dx <= 0 || $dy <= 0} { return 0.0 }
    expr {double($dx) * $dy / $::dbu / $::dbu}
}

# SETTINGS
if {$::env(CORE_UTILIZATION) != 50} { fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not 50" }
if {abs($::env(CORE_ASPECT_RATIO) - 0.2) > 1e-6} { fail "CORE_ASPECT_RATIO is $::env(CORE_ASPECT_RATIO), not 0.2 (5:1)" }
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$lowest < [[$tech findLayer M1] getRoutingLevel] || $highest > [[$tech findLayer M7] getRoutingLevel]} {
    fail "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) leave M1 to M7"
}

# OUTLINE AND UTILIZATION
# Placement repair adds buffers on top of the 50% of the floorplan, so the placed design may lie above it.
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - 0.2) > 0.01} { fail [format "core aspect is %.3f, not 5:1" $aspect] }
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
}
set utilization [expr {100 * $cell_area / [area $core]}]
if {$utilization < 49.0 || $utilization > 58.0} { fail [format "utilization is %.1f%%, outside 49%% to 58%%" $utilization] }

# MACROS
# Every macro's pins are on its left edge in R0. Bank pairs face each other across their channel,
# lane macros and solver stores face the block's centre.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [string map {\\ {}} [$inst getName]]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient ni {R0 MY}} { fail "$name is in $orient; only R0 and MY keep the pins on the M4 tracks" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is not fixed" }
    set facing_east [expr {$orient eq "MY"}]
    if {[regexp {^g_trp\[(\d)\]\..*\[(\d)\]} $name -> trp buffer]} {
        if {[$box yMin] != [$core yMin]} { fail "bank $name is not on the south edge" }
        if {$facing_east != ($buffer == 0)} { fail "bank $name does not face its pair's channel" }
        if {($trp < 4) != ([$box xMax] <= $centre)} { fail "bank $name is on the wrong side of the centre" }
    } elseif {[regexp {^g_lane\[(\d)\]\.} $name -> lane]} {
        if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] > 0.27 * $dbu} { fail "lane macro $name is not on the north edge" }
        if {$facing_east != ($lane == 0) || ($lane == 0) != ([$box xMax] <= $centre)} { fail "lane macro $name does not face the centre" }
    } elseif {[regexp {^u_solver\.} $name]} {
        if {[$core yMax] - [$box yMax] > 0.27 * $dbu} { fail "solver store $name is not on the north edge" }
        if {$facing_east != ([$box xMax] <= $centre)} { fail "solver store $name does not face the centre" }
    } else {
        fail "macro $name belongs to no known group"
    }
}
if {[llength $macros] != 22} { fail "[llength $macros] macros, not 22" }

# KEEP-OUTS
# Each macro's pin edge has a strip of capped density, and one strip runs over the crossbar above the
# banks. The cap is checked on the placed cells, with a little room for legalization.
set strips [lmap blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} continue
    set blockage
}]
foreach macro $macros {
    set box [$macro getBBox]
    set edge [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set found 0
    foreach strip $strips {
        set strip_box [$strip getBBox]
        if {([$strip_box xMin] == $edge || [$strip_box xMax] == $edge) && [$strip_box yMin] <= [$box yMin] && [$strip_box yMax] >= [$box yMax]} {
            set found 1
        }
    }
    if {!$found} { fail "macro [string map {\\ {}} [$macro getName]] has no keep-out strip on its pin edge" }
}
set density_limit [expr {$::env(ECO_STRIP_DENSITY) + 5}]
foreach strip $strips {
    set strip_box [$strip getBBox]
    set free [area $strip_box]
    set used 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= [$strip_box xMin] || [$box xMin] >= [$strip_box xMax] || [$box yMax] <= [$strip_box yMin] || [$box yMin] >= [$strip_box yMax]} continue
        if {[[$inst getMaster] isBlock]} {
            set free [expr {$free - [overlap $box $strip_box]}]
        } else {
            set used [expr {$used + [overlap $box $strip_box]}]
        }
    }
    if {$free > 0 && 100 * $used / $free > $density_limit} {
        fail [format "density %.0f%% in the strip at (%.1f %.1f) (%.1f %.1f)" [expr {100 * $used / $free}] \
            [expr {[$strip_box xMin] / double($dbu)}] [expr {[$strip_box yMin] / double($dbu)}] \
            [expr {[$strip_box xMax] / double($dbu)}] [expr {[$strip_box yMax] / double($dbu)}]]
    }
}
if {[llength $strips] < 23} { fail "[llength $strips] keep-out strips, not one a macro and one over the crossbar" }

# PINS
proc pin_side {bterm} {
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    return top
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} continue
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set side [pin_side $bterm]
    if {[string match in_* $name]} {
        set wanted {bottom {M5 M7}}
    } elseif {[string match res_* $name]} {
        set wanted {top {M5 M7}}
    } else {
        set wanted {left M6}
    }
    if {$side ne [lindex $wanted 0] || $layer ni [lindex $wanted 1]} {
        fail "pin $name is on the $side edge in $layer, not on the [lindex $wanted 0] edge in [join [lindex $wanted 1] { or }]"
    }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI pins, and buffers or inverters on the way,
# to its scan_out port. Every scan flop lies on one chain, and no synchronizer flop is scanned.
# The next stop of a chain behind a net: a scan input or a scan_out port, through buffers and inverters
# that repair may have put on the way.
proc next_stop {net chain} {
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend waiting $output }
            }
        }
    }
    return {}
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_L2)} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set ended 0
    while {1} {
        lassign [next_stop $net $chain] kind object
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind ne "flop" || [incr steps($chain)] > 100000} break
        lappend on_chain $object
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {!$ended} { fail "scan chain $chain does not reach scan_out\[$chain\] ($length flops followed)" }
    lappend lengths $length
}
# Spare flops are not stitched: their inputs are tied until a change in metal uses them.
set scan_flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set inst
}]
if {[llength [lsort -unique $on_chain]] != [llength $scan_flops] || [llength $on_chain] != [llength $scan_flops]} {
    fail "[llength $scan_flops] scan flops, [llength $on_chain] on chains"
}
set core_lengths [lrange $lengths 0 [expr {$::env(SCAN_CHAINS_CORE) - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core_clk chains are not balanced: $core_lengths"
}
foreach flop [synchronizer_flops] {
    if {[string match SDFH* [[$flop getMaster] getName]]} { fail "synchronizer flop [$flop getName] is scanned" }
}

puts "chains: $lengths"
puts [format "utilization %.1f%%, core %.3f x %.3f um, %d keep-out strips" $utilization \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [llength $strips]]
if {[llength $failures]} {
    foreach failure $failures { puts "FAILED: $failure" }
    error "[llength $failures] floorplan checks failed"
}
puts "floorplan checks passed"
