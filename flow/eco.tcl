set timing_corners {slow fast}
source flow/load.tcl
set eco $::env(ECO)
set result $::env(ECO_RESULT)
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints
read_sdc $::env(ECO_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]
set summary [open $eco/eco.rpt w]
proc note {text} {
    puts $::summary $text
    puts $text
}
note "base [file normalize $::env(ECO_BASE_DB)], parasitics [file normalize $::env(ECO_PARASITICS)]"
note "hold margin $::env(ECO_HOLD_MARGIN) ps, setup margin $::env(ECO_SETUP_MARGIN) ps, slew margin $::env(ECO_SLEW_MARGIN)%, edit cap $::env(ECO_EDIT_LIMIT)% of cells"

# SIGN-OFF PARASITICS
# The base is timed on its own sign-off extraction, which must be of this database: no older than it,
# and with parasitics on every net that has loads. A SPEF of another layout leaves most nets bare.
# Edited nets are estimated from their global routes until the layout is extracted again.
proc check_parasitics {spef} {
    if {![file readable $spef]} { error "no sign-off parasitics at $spef" }
    if {[file mtime $spef] < [file mtime $::env(ECO_BASE_DB)]} { error "$spef is older than $::env(ECO_BASE_DB)" }
    read_spef $spef
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} { error "cannot read the parasitic annotation report" }
    if {$partial} { error "$partial drivers have parasitics on part of their net only in $spef" }
    set bare 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr bare }
    }
    if {$bare} { error "$bare nets with loads have no parasitics in $spef" }
}
set spefs {}
foreach corner $timing_corners {
    dict set spefs $corner $::env(ECO_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
    check_parasitics [dict get $spefs $corner]
}
global_route -start_incremental
estimate_parasitics -global_routing
dict for {corner spef} $spefs { read_spef -corner $corner $spef }

# Worst slack of a corner, over every endpoint and over the register and macro endpoints alone.
proc worst {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set all ""
    set inside ""
    foreach path $paths {
        set entry [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        if {$all eq ""} { set all $entry }
        if {$inside eq "" && [string first / [lindex $entry 1]] >= 0} { set inside $entry }
    }
    if {$all eq ""} { error "no $delay path at $corner" }
    if {$inside eq ""} { return [format "%+.2f ps (%s; no register or macro among the worst ten)" {*}$all] }
    format "%+.2f ps (%s; registers and macros %+.2f ps, %s)" {*}$all {*}$inside
}

proc figures {label} {
    with_output_to_variable slews { report_check_types -max_slew }
    if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $slews -> pin limit slew]} {
        error "cannot read the slew report"
    }
    note "$label:"
    note "  setup SS [worst max slow]"
    note "  hold FF  [worst min fast]"
    note "  hold SS  [worst min slow]"
    note [format "  data slew %.1f ps at %s, limit %.0f ps" $slew $pin $limit]
}

# Hold endpoints of each corner under a slack, with the worst few named.
proc short_of_hold {label margin} {
    foreach corner {fast slow} {
        set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
        set names [lmap path [lrange $paths 0 2] {
            format "%s %+.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }]
        note [format "  %s hold endpoints under %s ps %s: %d%s" [dict get {fast FF slow SS} $corner] $margin $label \
            [llength $paths] [expr {[llength $names] ? " ([join $names {, }])" : ""}]]
    }
}
figures "before, on the sign-off extraction"

# The base's own extraction from the final stage is read once, so that the figures after the ECO can
# be set against the same extractor.
set base_spef [file rootname $::env(ECO_BASE_DB)].spef
if {[file readable $base_spef]} {
    foreach corner $timing_corners { read_spef -corner $corner $base_spef }
    figures "before, on the flow's extraction"
    dict for {corner spef} $spefs { read_spef -corner $corner $spef }
} else {
    note "before, on the flow's extraction: not measured, $base_spef is missing"
}

# START STATE
set start {}
set start_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master getType] eq "CORE"} { incr start_cells }
    dict set start [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set scan_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pin {SI SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set scan_pins "[$inst getName]/$pin" [[$iterm getNet] getName] }
    }
}
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set shape {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend shape [$wire getOpcode $index] [$wire getData $index]
    }
    return $shape
}

set wires {}
foreach net [$block getNets] {
    dict set wires [$net getName] [wire_shape $net]
}

# FROZEN OBJECTS
# Macros, flops, the clock tree with its gates, and every net that reaches a scan pin are kept from
# the repairs. The marks are taken off again before the database is written.
set frozen_insts {}
set frozen_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend frozen_nets $net
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] in {SI SE}} {
            lappend frozen_nets $net
            break
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_driver 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_driver 1 }
    }
    if {[$master isBlock] || [$master isSequential] || $clock_driver || [string match ICG* [$master getName]]} {
        lappend frozen_insts $inst
    }
}

# This timer reads the in_cfg and in_last to in_ready hold about 29 ps worse at FF than sign-off does,
# which has +24.5 ps with the ECO's uncertainty (run record eco-sizing). The port-to-port cone is kept
# as it is, because a repair there would only cost in_ready its setup.
set port_cone 0
foreach cell [get_cells -quiet [get_fanin -to [get_ports in_ready] -flat -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || $inst in $frozen_insts} continue
    lappend frozen_insts $inst
    incr port_cone
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $frozen_nets} { lappend frozen_nets $net }
    }
}
foreach object [concat $frozen_insts $frozen_nets] { $object setDoNotTouch 1 }
note "frozen: [llength $frozen_insts] cells (macros, flops, clock tree, $port_cone in the in_ready cone), [llength $frozen_nets] nets (clock, scan, in_ready cone)"

# REPAIR
remove_fillers
# No cell of the base may move, and a larger size needs room that the locked neighbours hold, so the
# repairs may only add buffers. Resized cells of a first run were moved by the legalization. The
# cells are free again after the repairs.
set held_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
# By default the hold repair also pads endpoints that already meet the margin, and moves cells for
# shorter wires. Both would spend the budget on cells that need no change.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_missed_only -skip_cell_moves -max_buffer_percent $::env(ECO_EDIT_LIMIT)
short_of_hold "after repair" $::env(ECO_HOLD_MARGIN)
foreach inst $held_insts { $inst setDoNotTouch 0 }

# EDITS
# A cell that keeps its function and drive but changes its threshold voltage is a swap, any other
# change of master a resize. No cell of the base may go.
set added {}
set resized {}
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added $inst
        continue
    }
    set start_master [lindex [dict get $start $name] 0]
    if {$master eq $start_master} continue
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> cell vt
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $start_master -> start_cell start_vt
    if {$cell eq $start_cell} { lappend swapped $inst } else { lappend resized $inst }
}
foreach inst [concat $resized $swapped] {
    if {$inst in $frozen_insts} { error "frozen cell [$inst getName] was changed" }
}
dict for {pin net} $scan_pins {
    lassign [split $pin /] name term
    set now [[[$block findInst $name] findITerm $term] getNet]
    if {$now eq "NULL" || [$now getName] ne $net} { error "scan connection $pin changed from $net" }
}
set removed [lmap name [dict keys $start] { if {[$block findInst $name] ne "NULL"} continue; set name }]
if {[llength $removed]} { error "repair removed [llength $removed] cells of the base: [lrange $removed 0 9]" }
set edits [expr {[llength $added] + [llength $resized] + [llength $swapped]}]
set cap [expr {int($::env(ECO_EDIT_LIMIT) * $start_cells / 100.0)}]
note [format "edits: %d cells added, %d resized, %d swapped in threshold voltage; %d of %d base cells (%.2f%%), cap %d" \
    [llength $added] [llength $resized] [llength $swapped] $edits $start_cells [expr {100.0 * $edits / $start_cells}] $cap]
if {$edits > $cap} { error "$edits edits exceed the cap of $cap" }
if {!$edits} { note "no edits were made" }
set edit_list [open $eco/edits.tsv w]
foreach kind {added resized swapped} {
    foreach inst [set $kind] {
        set name [$inst getName]
        set before [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "-"}]
        puts $edit_list "$kind\t$name\t$before\t[[$inst getMaster] getName]"
    }
}
close $edit_list
set masters {}
foreach inst $added { dict incr masters [[$inst getMaster] getName] }
dict for {master count} $masters { note "  added $count x $master" }

# LEGALIZATION
# Only the new and changed cells may move. Every other cell is locked while the placer runs and
# gets its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM}} continue
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
set moved {}
dict for {name entry} $start {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [lindex $entry 1] || [$inst getOrient] ne [lindex $entry 2]} { lappend moved $name }
}
note "start cells moved: [llength $moved]"
if {[llength $moved]} { error "legalization moved [llength $moved] cells of the base: [lrange $moved 0 9]" }

# ROUTING
# The nets of new, resized and swapped cells lose their wires and are routed again. A swap keeps the
# outline and pins, but the incremental global route drops the wires of every net whose pins change.
set touched {}
foreach inst [concat $added $resized $swapped] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} { error "clock net [$net getName] was touched by [$inst getName]" }
        dict set touched [$net getName] $net
    }
}
set touched_list [open $eco/touched_nets.txt w]
puts $touched_list [join [lsort [dict keys $touched]] \n]
close $touched_list
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[dict size $touched]} {
    detailed_route -output_drc $eco/route_drc.rpt -verbose 1
} else {
    detailed_route -check_only -output_drc $eco/route_drc.rpt
}
set handle [open $eco/route_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle

# The router may shift the wires of a neighbour to make room. That is reported, and stops the stage
# only on a clock net.
set rerouted 0
set outside {}
foreach net [$block getNets] {
    set name [$net getName]
    set before [expr {[dict exists $wires $name] ? [dict get $wires $name] : ""}]
    if {[wire_shape $net] eq $before} continue
    incr rerouted
    if {[dict exists $touched $name]} continue
    lappend outside $name
    if {[$net getSigType] eq "CLOCK"} { error "the router changed the wires of clock net $name" }
}
note "nets touched [dict size $touched], rerouted $rerouted ([llength $outside] outside the touched nets), router markers $markers"
if {[llength $outside]} { note "  rerouted outside the touched nets: [lrange $outside 0 19]" }
if {$markers} { error "$markers routing violations are left" }

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach object [concat $frozen_insts $frozen_nets] { $object setDoNotTouch 0 }

write_db $result.odb

# DEF AND NETLIST
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
write_def $result.def
write_verilog -remove_cells {FILLER*} $result.v

# TIMING AFTER THE ECO
# The untouched nets keep the sign-off extraction and the touched ones take the flow's, which is the
# nearest to what the sign-off will read. The flow's extraction of the whole layout is set against
# the base's own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/extracted.spef
if {[dict size $touched]} {
    write_spef -nets [get_nets [lmap name [dict keys $touched] { string map {[ \\[ ] \\]} $name }]] $eco/touched.spef
}
dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
    if {[dict size $touched]} { read_spef -corner $corner $eco/touched.spef }
}
figures "after, on the sign-off extraction and the touched nets extracted again"
short_of_hold "after" 0
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $eco/setup_slow.rpt
foreach corner $timing_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $eco/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/electrical.rpt
source flow/repair_reports.tcl
report_repairs eco

foreach corner $timing_corners {
    read_spef -corner $corner $eco/extracted.spef
}
figures "after, on the flow's extraction"
close $summary
