# SPARE CELLS
# Clusters of spare cells go where the logic is, so that a later change in metal finds every type within
# SPARE_REACH of any cell. The cluster places come from the global placement; the cells are legalized
# with the design. Each spare is named spare_<cluster>_<type>_<count>, its inputs are tied low and its
# output is left open.
set spare_types {
    bufx2 BUFx2_ASAP7_75t_R 1
    bufx4 BUFx4f_ASAP7_75t_R 2
    invx2 INVx2_ASAP7_75t_R 1
    invx4 INVx4_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 1
    nor2 NOR2x1_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
    oa22 OA22x2_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 1
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]

proc unit_of {name} {
    foreach {pattern unit} {
        {^g_lane\\?\[(\d)\\?\]\.u_lane\.u_ifft\.} "fft lane"
        {^g_lane\\?\[(\d)\\?\]\.u_lane\.u_peak_search\.} "peak lane"
        {^g_lane\\?\[(\d)\\?\]\.} "lane"
        {^u_solver\.} "solver"
        {^u_ingress\.} "ingress"
        {^u_xbar\.} "crossbar read"
        {^g_trp\\?\[} "banks"
        {^u_sched\.} "scheduler"
        {^u_result_fifo\.} "result fifo"
    } {
        if {[regexp $pattern $name -> lane]} {
            return [expr {[string match *lane $unit] ? "$unit $lane" : $unit}]
        }
    }
    return "-"
}

# SITES
set sites_file $build/spare_sites.txt
set sites [open $sites_file w]
set core [$block getCoreArea]
puts $sites [format "core %.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $sites [format "macro %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu - 1}] [expr {double([$box yMin]) / $dbu - 1}] \
            [expr {double([$box xMax]) / $dbu + 1}] [expr {double([$box yMax]) / $dbu + 1}]]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set unit "-"
    set clock "-"
    if {[$master isSequential]} {
        set unit [unit_of [$inst getName]]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} { set clock [clock_port [$clock_pin getNet]] }
    }
    puts $sites [format "cell %.3f %.3f %s %s" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [string map {" " _} $unit] $clock]
}
close $sites

# CLUSTERS
set clusters_file $build/spare_clusters.txt
puts [exec python3 scripts/spare_clusters.py $sites_file $clusters_file --reach $::env(SPARE_REACH) \
    --area-reach $::env(SPARE_AREA_REACH)]
set handle [open $clusters_file]
set clusters [split [string trim [read $handle]] \n]
close $handle

# CELLS
set spare_count 0
foreach line $clusters {
    lassign [split $line \t] number x y unit clock
    set prefix [format spare_%02d $number]
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_0]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    foreach {type master_name count} $spare_types {
        set master [[ord::get_db] findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set cell [odb::dbInst_create $block $master ${prefix}_${type}_$k]
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [[$block findBTerm $clock] getNet]
                } else {
                    $iterm connect $tie_net
                }
            }
            $cell setLocation {*}$location
            $cell setPlacementStatus PLACED
            # The tree builder stops on a flop that may not be touched, so the spare flops stay free.
            if {$type ne "flop"} { $cell setDoNotTouch 1 }
            incr spare_count
        }
    }
    $tie_net setDoNotTouch 1
}
global_connect
puts "spare cells: $spare_count in [llength $clusters] clusters, with one tie cell each"
