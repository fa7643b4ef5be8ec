# ECO FINISHING STAGE
# Reads the final DEF that the held-wire routing step spliced, checks its wiring, writes the revision's
# database and netlist, and times it on the base's sign-off extraction with the changed nets extracted
# again.
set timing_corners {slow fast}
source flow/load.tcl
set eco $::env(ECO)
set result $::env(ECO_RESULT)
read_def $::env(ECO_FINAL_DEF)
set ::clock_tree_built 1
read_constraints
read_sdc $::env(ECO_SDC)

set summary_mode a
source flow/eco_common.tcl

set touched {}
set handle [open $eco/touched_nets.txt]
foreach name [split [read $handle] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name is not in $::env(ECO_FINAL_DEF)" }
    dict set touched $name $net
}
close $handle
set unserved {}
set handle [open $eco/unserved.tsv]
foreach line [split [read $handle] \n] {
    if {$line ne ""} { lappend unserved [split $line \t] }
}
close $handle

# ROUTING CHECK
# The router's own checks of every wire of the revision (the hooks named in the tool settings).
source $::env(PNR_ROUTE_CHECK)
set markers [route_markers $eco/final_drc.rpt]
set faults [wiring_faults]
note "router markers on the final wiring: $markers, wiring faults (opens, dead ends, rings): $faults"
if {$markers} { error "$markers routing violations in $::env(ECO_FINAL_DEF)" }
if {$faults} { error "$faults wiring faults in $::env(ECO_FINAL_DEF)" }

write_db $result.odb
write_verilog -remove_cells {FILLER*} $result.v
# TIMING AFTER THE ECO
# The untouched nets keep the sign-off extraction and the touched ones take the flow's, which is the
# nearest to what the sign-off will read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/extracted.spef
write_spef -nets [get_nets [lmap name [dict keys $touched] { string map {[ \\[ ] \\]} $name }]] $eco/touched.spef
dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
    read_spef -corner $corner $eco/touched.spef
}
figures "after, on the sign-off extraction and the touched nets extracted again"

# SHORT OF A MARGIN
# Each pin still over the transition target and each endpoint still short of the hold margin, with the
# distance from its driver or endpoint to the nearest spare of the type that would serve it.
set short [open $eco/short_of_margin.tsv w]
puts $short "kind\tpin\tfigure ps\tnearest free spare\tdistance um\tserved before"
set short_count 0
foreach entry [slow_pins] {
    lassign $entry pin slew
    set iterm [db_iterm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    set point [expr {$driver eq "" ? [pin_center $iterm] : [pin_center $driver]}]
    lassign [nearest_spare bufx4 $point] spare distance
    puts $short [format "transition\t%s\t%.1f\t%s\t%.1f\t%s" $pin $slew [expr {$spare eq "" ? "-" : [$spare getName]}] $distance \
        [expr {$net ne "NULL" && [dict exists $touched [$net getName]] ? "yes" : "no"}]]
    incr short_count
}
foreach {pin slack} [hold_ends $::env(ECO_HOLD_MARGIN)] {
    set iterm [db_iterm $pin]
    set distance "-"
    set spare_name "-"
    if {$iterm ne "NULL"} {
        lassign [nearest_spare bufx2 [pin_center $iterm]] spare distance
        set spare_name [expr {$spare eq "" ? "-" : [$spare getName]}]
        set distance [format %.1f $distance]
    }
    puts $short [format "hold\t%s\t%.1f\t%s\t%s\t-" $pin $slack $spare_name $distance]
    incr short_count
}
close $short
note "pins and endpoints short of a margin after: $short_count (short_of_margin.tsv)"
foreach entry $unserved { note "  not served: [join $entry {, }]" }
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $eco/setup_slow.rpt
foreach corner $timing_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $eco/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/electrical.rpt

foreach corner $timing_corners {
    read_spef -corner $corner $eco/extracted.spef
}
figures "after, on the flow's extraction"
close $summary
