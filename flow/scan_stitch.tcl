# SCAN CHAINS
# Chains 0 to 14 take the core_clk flops and chain 15 the l2_clk flops. Each clock's flops are cut into
# horizontal bands of equal count, one band a chain. A chain runs east along the lower half of its band
# and back west along the upper half, so that it starts and ends near the scan pins on the west edge.
# SDFH has only QN, so every chain inverts from one flop to the next.
set block [ord::get_db_block]

proc clock_port {net} {
    global clock_of_net
    set start $net
    while {![info exists clock_of_net($net)]} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set clock_of_net($net) [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
        set net [$input getNet]
    }
    set clock_of_net($start) $clock_of_net($net)
}

proc output_net {flop} {
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$flop getName]_scan]
        $output connect $net
    }
    return $net
}

# Removes a net that only ties a port low, with the tie cells and the buffers that fed it.
proc remove_tie_tree {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else return
    }
    foreach iterm $drivers {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} return
        set inputs {}
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $cell
        foreach input $inputs { remove_tie_tree $input }
    }
    odb::dbNet_destroy $net
}

# NESTED CLOCK GATES
# A gate whose clock comes from another gate (the delay ways of the FFT) gets a tree of its own, whose
# arrival differs from its neighbours'. Chained in with them by location, every link between two
# branches needs hold buffers in shift, so the flops of each nested gate run as one stretch of the
# chain, placed at their mean position along the band.
proc nested_gate {flop} {
    set driver [clock_driver [[$flop findITerm CLK] getNet]]
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} { return "" }
    set upstream [clock_driver [[$driver findITerm CLK] getNet]]
    if {$upstream eq "" || ![string match ICG* [[$upstream getMaster] getName]]} { return "" }
    return [$driver getName]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Orders one half of a band along x, each nested gate's flops kept together.
proc half_order {entries decreasing} {
    set direction [expr {$decreasing ? "-decreasing" : "-increasing"}]
    set items {}
    set groups [dict create]
    foreach entry $entries {
        set gate [lindex $entry 3]
        if {$gate eq ""} {
            lappend items [list [lindex $entry 2] [list $entry]]
        } else {
            dict lappend groups $gate $entry
        }
    }
    dict for {gate members} $groups {
        set sum 0
        foreach entry $members { incr sum [lindex $entry 2] }
        lappend items [list [expr {$sum / [llength $members]}] [lsort -integer $direction -index 2 $members]]
    }
    set order {}
    foreach item [lsort -integer $direction -index 0 $items] {
        lappend order {*}[lindex $item 1]
    }
    return $order
}

proc stitch {flops first_chain chains} {
    set sorted [lsort -real -index 1 [lmap flop $flops {
        list $flop [lindex [$flop getLocation] 1] [lindex [$flop getLocation] 0] [nested_gate $flop]
    }]]
    set count [llength $sorted]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $sorted [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set middle [expr {[llength $band] / 2}]
        set order [concat [half_order [lrange $band 0 $middle-1] 0] [half_order [lrange $band $middle end] 1]]
        set port [expr {$first_chain + $chain}]
        set previous [[$::block findBTerm scan_in\[$port\]] getNet]
        foreach entry $order {
            set flop [lindex $entry 0]
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop]
        }

        # The RTL ties the scan output low, and synthesis may have put a port buffer in front of
        # the tie. The chain's last flop drives the port instead, and the tie and buffer go.
        set scan_out [$::block findBTerm scan_out\[$port\]]
        set tied [$scan_out getNet]
        $scan_out disconnect
        remove_tie_tree $tied
        $scan_out connect $previous
        set links 0
        set gate_before ""
        foreach entry $order {
            if {[lindex $entry 3] ne $gate_before} { incr links }
            set gate_before [lindex $entry 3]
        }
        puts "scan chain $port: [llength $order] flops, $links changes of nested gate"
    }
}

set core_flops {}
set l2_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port [[$inst findITerm CLK] getNet]] {
        core_clk { lappend core_flops $inst }
        l2_clk { lappend l2_flops $inst }
        default { error "scan flop [$inst getName] is on no known clock" }
    }
}
stitch $core_flops 0 $::env(SCAN_CHAINS_CORE)
stitch $l2_flops $::env(SCAN_CHAINS_CORE) $::env(SCAN_CHAINS_L2)
