read_db $::env(CHECK_DB)

# Fill and taps are left out, because the ECO replaces fill around every cell it adds and never moves
# a tap. Macros are listed so that a change to one is seen.
set handle [open $::env(CELL_LIST) w]
set listed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    lassign [$inst getLocation] x y
    puts $handle [join [list [$inst getName] [$master getName] $type $x $y [$inst getOrient]] \t]
    incr listed
}
close $handle
if {$listed == 0} { error "no cells in $::env(CHECK_DB)" }
puts "listed $listed cells of $::env(CHECK_DB) in $::env(CELL_LIST)"
