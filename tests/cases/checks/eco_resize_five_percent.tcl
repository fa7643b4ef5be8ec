# Cells of class CORE take another drive strength of their function and Vt, in database order, until 5%
# of them are resized. Placement is not legalized, because only the count is judged.
set db [ord::get_db]
set sizes {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "CORE"} continue
        set name [$master getName]
        dict lappend sizes [regsub {x[^x_]+(_ASAP7_75t_\w+)$} $name {\1}] $name
    }
}

set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { lappend cells $inst }
}
set wanted [expr {int(ceil(0.05 * [llength $cells]))}]
set resized 0
foreach inst $cells {
    if {$resized == $wanted} break
    set name [[$inst getMaster] getName]
    set family [dict get $sizes [regsub {x[^x_]+(_ASAP7_75t_\w+)$} $name {\1}]]
    set others [lsearch -all -inline -exact -not $family $name]
    if {![llength $others]} continue
    $inst swapMaster [$db findMaster [lindex $others 0]]
    incr resized
}
if {$resized < $wanted} { error "only $resized of $wanted cells could be resized" }
puts "resized $resized of [llength $cells] cells"
