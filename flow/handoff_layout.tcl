set handoff $::env(HANDOFF)
set revision $::env(HANDOFF_NAME)
set_thread_count $::env(NUM_CORES)

read_db $::env(HANDOFF_SOURCE)
set block [ord::get_db_block]

# NET NAMES
# A net that carries a port's name without being the port's net is renamed here. The netlist writer
# would otherwise rename it on its own while the SPEF kept the old name, which an integrator reads as
# the port's net.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set base "net_[regsub -all {\W} [$bterm getName] _]"
    set name $base
    for {set index 1} {[$block findNet $name] ne "NULL"} {incr index} {
        set name ${base}_$index
    }
    puts "renamed net [$net getName] to $name"
    $net rename $name
}
write_db $handoff/$revision.odb

# NETLISTS
write_verilog -remove_cells {FILLER*} $handoff/$revision.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $handoff/${revision}_pg.v

# ABSTRACT
# Every layer that the block uses is closed over the whole outline. The pins lie on the edge and are
# reached from outside it.
write_abstract_lef -bloat_occupied_layers $handoff/$revision.lef
