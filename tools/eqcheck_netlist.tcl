read_db $::env(PLACE_DB)
write_verilog $::env(NETLIST)

# PROOF COPY
# The RTL ties scan_out low, and the chains drive it after the stitch, so the port is left out of the
# copy as it is of the reference. The placement step marks the port nets don't-touch, which is lifted
# here first. The taps and the fill of a routed layout have no pins and no Liberty model.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $::env(PROOF_NETLIST)
