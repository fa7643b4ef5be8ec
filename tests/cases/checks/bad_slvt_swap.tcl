# Every second logic cell goes to its SLVT twin, which puts the share near 50%. The spare cells may not
# be touched and keep their masters.
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
    if {[incr index] % 2} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}
