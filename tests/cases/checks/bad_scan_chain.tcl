# The scan input of one solver flop is cut, so its chain shifts unknown values from there on.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_solver.* [$inst getName]]} {
        [$inst findITerm SI] disconnect
        puts "scan input of [$inst getName] cut"
        break
    }
}
