# A bank turned away from its channel, and a scan chain cut at the first scan flop in the database.
set bad_block [ord::get_db_block]
foreach inst [$bad_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {g_trp?2?.*g_buffer?0?*} $name] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
foreach inst [$bad_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
