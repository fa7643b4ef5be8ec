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

proc stitch {flops first_chain chains} {
    set sorted [lsort -real -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 1] [lindex [$flop getLocation] 0] }]]
    set count [llength $sorted]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $sorted [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set middle [expr {[llength $band] / 2}]
        set order [concat [lsort -integer -index 2 [lrange $band 0 $middle-1]] \
                          [lsort -integer -decreasing -index 2 [lrange $band $middle end]]]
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
        puts "scan chain $port: [llength $order] flops"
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
