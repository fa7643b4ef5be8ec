# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach vt {R L SL} {
    foreach group {INVBUF_%sVT_TT_nldm_220122.lib.gz SIMPLE_%sVT_TT_nldm_211120.lib.gz AO_%sVT_TT_nldm_211120.lib.gz
                   OA_%sVT_TT_nldm_211120.lib.gz SEQ_%sVT_TT_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
# The macro views are the copies that the sign-off run wrote for its own power check.
foreach library $::env(IDLE_MACRO_LIBERTY) {
    read_liberty $library
}

# NETLIST AND PARASITICS
read_verilog $::env(IDLE_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(IDLE_SPEF)
report_parasitic_annotation -report_unannotated

# Outputs that drive no load have no parasitics.
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
        puts "UNLOADED [get_full_name $pin]"
    }
}

# CONSTRAINTS
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_COMMON)

# ACTIVITY
# The timer gives the pins of a clock's tree the clock's own rate in place of the dump's, so the clocks
# are deleted once the dump is read. Every pin then keeps the activity that the dump gives it.
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
delete_clock [all_clocks]

# POWER
report_power -digits 6

set table [open $::env(IDLE_TABLE) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set instances 0
foreach instance [get_cells *] {
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
    incr instances
}
close $table
puts "INSTANCES $instances"

# PINS WITH ACTIVITY FROM THE DUMP
set pins 0
set recorded 0
foreach pin [concat [get_ports *] [get_pins -of_objects [get_cells *]]] {
    if {[get_property $pin direction] ni {input output bidirect}} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr recorded
    }
}
puts "PINS $recorded OF $pins"
