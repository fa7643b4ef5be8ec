# The first bank macro's clock pin is moved from its gate's output to the gate's clock input.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set pin [$inst findITerm clk]
    foreach other [[$pin getNet] getITerms] {
        if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
    set upstream [[$gate findITerm CLK] getNet]
    $pin disconnect
    $pin connect $upstream
    break
}
