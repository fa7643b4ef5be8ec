set handoff $::env(HANDOFF)
set revision $::env(HANDOFF_NAME)
set mode $::env(HANDOFF_MODE)
set mode_files $::env(HANDOFF_MODE_SDC)

# Both sign-off corners are loaded, so that each reference register is the one nearest the mean
# arrival at either corner.
set timing_corners {slow fast}
source flow/load.tcl
read_db $handoff/$revision.odb
foreach corner $timing_corners {
    read_spef -corner $corner $handoff/${revision}_[dict get {slow ss fast ff} $corner].spef
}
set ::clock_tree_built 1
set grade_period $::env(HANDOFF_CORE_PERIOD_PS)
if {$grade_period ne ""} {
    set ::env(CORE_PERIOD_PS) $grade_period
}
foreach file $mode_files {
    read_sdc $file
}

# MODE FILES
set text ""
foreach file $mode_files {
    set handle [open $file]
    append text [read $handle] "\n"
    close $handle
}

# PORT REFERENCE PINS
# Each port budget counts from the clock's mean arrival at the registers, which only the sign-off
# helper measures. The helper is replaced by the register that it picks on this layout, and the
# clocks are propagated as they are behind a built tree.
if {[regsub -line {^source \S*/sdc\.tcl$} $text {set_propagated_clock [all_clocks]} text] != 1} {
    error "$mode: no single line sources the sign-off helper"
}
set clocks [lsort -unique [lmap {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] { set clock }]]
if {![llength $clocks]} {
    error "$mode: no port budget counts from a mean clock arrival"
}
set replacements {}
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        error "$mode: $clock has no reference register, so its tree is not propagated"
    }
    set pin [get_full_name [lindex $words 3]]
    if {[llength [get_pins $pin]] != 1} {
        error "$mode: the reference pin $pin of $clock does not read back as one pin"
    }
    puts "$mode: $clock ports count from $pin"
    lappend replacements "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
}
set text [string map $replacements $text]

# SPEED GRADE
# The functional constraints take the core_clk period of a grade from the environment. Each grade's
# file states its period instead.
if {$grade_period ne ""} {
    set grade_block {set core_period_ps 813.8\nif {\[info exists ::env\(CORE_PERIOD_PS\)\]} {\n    set core_period_ps \$::env\(CORE_PERIOD_PS\)\n}}
    if {[regsub $grade_block $text "set core_period_ps $grade_period" text] != 1} {
        error "$mode: the core_clk period of the grade is not set in one place"
    }
}
if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    error "$mode: a call of the sign-off helper is left"
}

set handle [open $handoff/${revision}_$mode.sdc w]
puts $handle "# $mode mode from [join $mode_files {, }], with port reference pins taken from this layout\n"
puts -nonewline $handle $text
close $handle
