# FLOW CHECKS
# The placed design must have every endpoint constrained, no constraint that matched nothing, every
# macro legal and every supply pin on a connected grid. Each failure is listed, and the step fails.
set failures {}

with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
foreach line [split $setup_text \n] {
    if {[regexp -nocase {unconstrained|no clock|multiple clock|loop|generated} $line]} {
        lappend failures "timing setup: $line"
    }
}

set log [open $::env(STAGE_LOG)]
set text [read $log]
close $log
foreach line [split $text \n] {
    if {[regexp {STA-0(349|350|351|352|353|363|364|366|367|471|472|473)} $line]} {
        lappend failures "constraints: $line"
    }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "macro $name is not fixed" }
    if {[$macro getOrient] ni {R0 MY MX R180}} { lappend failures "macro $name is rotated ([$macro getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { lappend failures "supply grid $net has unconnected shapes or instances" }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] { puts "FLOW CHECK FAILED: $failure" }
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed"
