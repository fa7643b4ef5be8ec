# The stages only guide the checker and leave the netlist as it is, so the flow's synthesis
# script runs unchanged with -stages added to its synthesize call.
set stages_dir [lindex $argv 1]
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::stages_dir
}
source tools/synth.tcl
