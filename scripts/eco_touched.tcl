read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# BASE LAYOUT
# The share is taken of the base's cells of class CORE, as the flow counts them, which leaves out fill,
# taps, tie cells and macros. Every other cell is compared, ties and macros included.
set base_list $::env(BASE_CELLS)
set handle [open $base_list]
set base_cells 0
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "cannot read line $line_number of $base_list: '$line'" }
    lassign $fields name master type x y orient
    dict set base $name [list $master $x $y $orient]
    if {$type eq "CORE"} { incr base_cells }
}
close $handle
if {$base_cells == 0} { error "no cells of class CORE in $base_list" }

# INSTANCE BY INSTANCE
set added {}
set resized {}
set swapped {}
set moved {}
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    set name [$inst getName]
    set new_master [$master getName]
    if {![dict exists $base $name]} {
        lappend added [list added $name - $new_master]
        continue
    }
    lassign [dict get $base $name] old_master x y orient
    dict unset base $name
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
    if {$new_master eq $old_master} {
        incr kept
    } elseif {[regsub {_(R|L|SL)$} $new_master {}] eq [regsub {_(R|L|SL)$} $old_master {}]} {
        lappend swapped [list swapped $name $old_master $new_master]
    } else {
        lappend resized [list resized $name $old_master $new_master]
    }
}
set removed {}
dict for {name fields} $base {
    lappend removed [list removed $name [lindex $fields 0] -]
}
if {$kept == 0} { error "no cell of $::env(CHECK_DB) is found unchanged in $base_list" }

# SPARES IN USE
# A spare cell whose inputs have left its cluster's tie net is part of the change.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> type] || $type eq "tie"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            lappend used [list connected [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getName]]
            break
        }
    }
}

# TOUCHED LIST
set touched [concat $added $resized $swapped $removed $used]
if {[info exists ::env(TOUCHED_LIST)] && $::env(TOUCHED_LIST) ne ""} {
    set handle [open $::env(TOUCHED_LIST) w]
    foreach row $touched {
        puts $handle [join $row \t]
    }
    close $handle
}

# SUMMARY
set share [expr {100.0 * [llength $touched] / $base_cells}]
set status [expr {$share <= 4 ? "PASS" : "FAIL"}]
set lines [list [format "%-28s %-16s %-18s %-13s %s" target figure limit result note]]
lappend lines [format "%-28s %-16s %-18s %-13s %s" eco_touched [format "%.2f %%" $share] "<= 4 %" $status \
    [format "(%d spares connected, %d added, %d resized, %d Vt swaps, %d removed, of %d base cells)" \
        [llength $used] [llength $added] [llength $resized] [llength $swapped] [llength $removed] $base_cells]]
# The change is made in metal: no base cell may be added, removed, resized, swapped or moved.
set base_changes [expr {[llength $added] + [llength $resized] + [llength $swapped] + [llength $removed] + [llength $moved]}]
set metal_status [expr {$base_changes == 0 ? "PASS" : "FAIL"}]
lappend lines [format "%-28s %-16s %-18s %-13s %s" eco_base_cells $base_changes "0" $metal_status \
    [format "(%d base cells at another place or orientation)" [llength $moved]]]
if {$metal_status eq "FAIL"} { set status FAIL }
lappend lines "database $::env(CHECK_DB) against $base_list: [expr {$status eq {FAIL}}] failed"
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle [join $lines \n]
    close $handle
}
puts [join $lines \n]
if {$status eq "FAIL"} { error "the ECO touches [llength $touched] cells ([format %.2f $share]% of $base_cells) and changes $base_changes base cells" }
