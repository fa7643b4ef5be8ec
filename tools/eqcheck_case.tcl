read_db $::env(PLACE_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
}

# ONE GATE CHANGED
# The first two-input gate found backwards from in_ready becomes its dual (AND and OR, NAND and NOR,
# XOR and XNOR), which keeps its pins, drive and Vt.
set duals {AND OR OR AND NAND NOR NOR NAND XOR XNOR XNOR XOR}
set queue [list [[$block findBTerm in_ready] getNet]]
set seen {}
set gate ""
while {[llength $queue] && $gate eq ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[regexp {^([A-Z]+)(2x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> family rest] && [dict exists $duals $family]} {
            set gate $inst
            break
        }
        if {[[$inst getMaster] isSequential]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
}
if {$gate eq ""} { error "no two-input gate drives in_ready" }
set old [[$gate getMaster] getName]
set new [dict get $duals $family]$rest
$gate swapMaster [[ord::get_db] findMaster $new]
puts "changed [$gate getName] from $old to $new"

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(CASE_NETLIST)
