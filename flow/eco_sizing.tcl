set mode $::env(SIZING_MODE)
set timing_corners [list $::env(SIZING_CORNER)]
set process [dict get {slow SS fast FF} $::env(SIZING_CORNER)]
source flow/load.tcl
set_cmd_units -time ps -capacitance fF

read_verilog $::env(SIZING_NETLIST)
link_design $::env(DESIGN_NAME)

# PARASITICS
# Nets without loads (unused adder outputs) are left out of the SPEF. Any other net without
# parasitics would be timed as an ideal wire, so it stops the analysis.
set spef $::env(SIZING_PARASITICS)/$process.spef
if {![file readable $spef]} { error "no parasitics at $spef" }
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read the parasitic annotation report"
}
set loaded_unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "unannotated driver $name is not in the netlist" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "unannotated driver with loads: $name"
        incr loaded_unannotated
    }
}
if {$loaded_unannotated} { error "$loaded_unannotated loaded nets have no parasitics in $spef" }

# CONSTRAINTS
# The sign-off modes hold scan_en by case analysis, so ::scan_enable_free stays unset here.
set ::clock_tree_built 1
read_sdc $::env(SIZING_SDC)
read_sdc $::env(SDC_COMMON)
read_sdc $::env(SDC_ECO)

set out [open $::env(SIZING_OUT).part w]
puts $out "session\t$mode\t$process\t$spef"
puts $out "annotation\t$unannotated unloaded drivers without parasitics"

# HOLD
# One path for every hold endpoint, so that each can be set against the sign-off figure.
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [format "hold\t%.3f\t%s\t%s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}

# SETUP
set failing 0
set worst ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
}
puts $out [format "setup_worst\t%.3f\t%s\t%s" [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
puts $out "setup_failing\t$failing"

# MACRO OUTPUT CONES
# Every combinational pin behind a macro output, up to the registers that take it. The banks feed the
# operand crossbar; the FFT delay lines and the solver stores feed their own registers.
set bank_pins {}
set macro_pins {}
foreach cell [get_cells *u_macro] {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $cell ref_name] eq "fakeram7_128x64"} {
        lappend bank_pins {*}$outputs
    } else {
        lappend macro_pins {*}$outputs
    }
}
set cone_of {}
foreach {kind pins} [list bank $bank_pins macro $macro_pins] {
    foreach pin [get_fanout -from $pins -flat] {
        set name [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $cone_of $name]} { dict set cone_of $name $kind }
    }
}

proc macro_input {pins} {
    foreach pin $pins {
        if {[get_property $pin direction] eq "input" && [get_property [get_cells -of_objects $pin] ref_name] in $::env(MACROS)} {
            return 1
        }
    }
    return 0
}

# TRANSITION
# Data nets within 10 ps of the ECO limit, each with its worst pin and the worst setup path through
# its driver, which tells the unit that the net serves.
set handle [open $::env(SDC_ECO)]
set eco_text [read $handle]
close $handle
if {![regexp {set_max_transition (\S+) \[current_design\]} $eco_text -> slew_limit]} { error "no max transition in $::env(SDC_ECO)" }
set slew_floor [expr {$slew_limit - 10}]
set worst_slew 0
set worst_pin ""
set near {}
foreach pin [concat [get_pins -hierarchical *] [lmap port [get_ports *] { sta::get_port_pin $port }]] {
    if {[sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew <= $slew_floor} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $near $name] || $slew > [lindex [dict get $near $name] 0]} {
        dict set near $name [list $slew [get_full_name $pin] $net]
    }
}
puts $out [format "slew_worst\t%.3f\t%s" $worst_slew $worst_pin]

foreach {name entry} $near {
    lassign $entry slew pin net
    set pins [get_pins -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    set pin_names [lmap item [concat $pins $ports] { get_full_name $item }]
    set driver ""
    foreach item $pins {
        if {[get_property $item direction] eq "output"} { set driver $item }
    }
    foreach item $ports {
        if {[get_property $item direction] eq "input"} { set driver [sta::get_port_pin $item] }
    }

    # A net counts as scan only where it serves the chains alone, because a chain also takes the QN of
    # functional flops.
    set loads [lmap item $pins { if {[get_property $item direction] ne "input"} continue; get_full_name $item }]
    if {[lsearch -regexp $pin_names {^scan_}] >= 0 || ([llength $loads] && [llength [lsearch -all -inline -not -regexp $loads {/S[IE]$}]] == 0)} {
        set class scan
    } elseif {[llength $ports]} {
        set class ports
    } elseif {[macro_input $pins]} {
        set class macro_inputs
    } elseif {[dict exists $cone_of $name] && [dict get $cone_of $name] eq "bank"} {
        set class crossbar
    } elseif {[dict exists $cone_of $name]} {
        set class macro_outputs
    } else {
        set class other
    }

    set endpoint -
    set startpoint -
    if {$driver ne ""} {
        set paths [find_timing_paths -path_delay max -through $driver -group_path_count 1]
        if {[llength $paths]} {
            set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
            set startpoint [get_full_name [get_property [lindex $paths 0] startpoint]]
        }
        set driver [get_full_name $driver]
    }
    puts $out [format "slew\t%.3f\t%s\t%s\t%s\t%s\t%s\t%s" $slew $name $pin $driver $class $endpoint $startpoint]
}

puts $out end
close $out
file rename -force $::env(SIZING_OUT).part $::env(SIZING_OUT)
