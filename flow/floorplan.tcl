source flow/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
proc microns {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# CORE SIZE
# The outline follows from the area after the scan swap, taps included, at CORE_UTILIZATION.
# The swap is not done yet, so each flop that it will replace is counted at its scan twin's size.
set synchronizers [synchronizer_flops]
set macro_area 0.0
set cell_area 0.0
set swap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] && $inst ni $synchronizers} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set swap_area [expr {$swap_area + [master_area $twin] - [master_area $master]}]
    }
}
foreach lib [$db getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)

set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($macro_area + $cell_area + $swap_area + $tap_area) / $utilization}]
    set core_height [expr {$row_height * round(sqrt($core_area * $aspect) / $row_height)}]
    set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
    set taps_per_row [expr {2 + int(ceil($core_width / $::env(TAPCELL_DISTANCE)))}]
    set tap_area [expr {$core_height / $row_height * $taps_per_row * [master_area $tap]}]
}
puts [format "core %.3f x %.3f um: macros %.0f um2, cells %.0f um2, scan swap %.0f um2, taps %.0f um2" \
    $core_width $core_height $macro_area $cell_area $swap_area $tap_area]

# The outline was fixed at RTL freeze. An RTL change after it keeps that outline, and the size
# computed above is only reported, with the utilization that the fixed core gives.
if {$::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
    puts [format "core fixed at %.3f x %.3f um, %.2f%% utilization" $core_width $core_height \
        [expr {100 * ($macro_area + $cell_area + $swap_area + $tap_area) / ($core_width * $core_height)}]]
}

set margin_x [expr {$site_width * ceil($::env(CORE_MARGIN) / $site_width)}]
set margin_y [expr {$row_height * ceil($::env(CORE_MARGIN) / $row_height)}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set centre [expr {($core_left + $core_right) / 2}]

# MACROS
# Macro pins all sit on the left edge (M4), so orientation decides which way they face:
# R0 faces west and MY faces east. Every macro is found by its master and the indices in its name.
proc macros_of {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> first second]} {
            lappend found [list $first $second $inst]
        }
    }
    return $found
}
proc on_sites {width} { expr {$::site_width * ceil($width / $::site_width - 1e-6)} }

# A mirrored macro's pins face east, and the inner edge of its pin column goes on an M5 track. At
# some other offsets the router reached a fakeregfile's pins with vias that came within spacing of
# the macro's own M4 obstruction, and left over 200 markers.
set m5_tracks [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridX]
set m5_offset [microns [lindex $m5_tracks 0]]
set m5_pitch [microns [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
proc pin_depth {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { return [microns [[$mterm getBBox] xMax]] }
    }
}
proc place {inst x y orientation} {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    if {$orientation eq "MY"} {
        set inner [expr {$x + $width - [pin_depth $master]}]
        set track [expr {$::m5_offset + $::m5_pitch * ceil(($inner - $::m5_offset) / $::m5_pitch - 1e-6)}]
        set x [expr {$track - $width + [pin_depth $master]}]
    } else {
        set x [expr {$::site_width * round($x / $::site_width)}]
    }
    set y [expr {$::row_height * floor($y / $::row_height + 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Banks along the south edge, TRPs 0 to 3 west of the centre and 4 to 7 east. The two occasion banks of
# a TRP face each other across a pin channel that holds the occasion select and the first repeaters.
# A channel splits each half, and the ingress sits in the centre gap under its pins.
set banks [macros_of fakeram7_128x64 {^g_trp\[(\d)\]\..*\[(\d)\]}]
set bank_width [on_sites [microns [[$db findMaster fakeram7_128x64] getWidth]]]
set bank_height [microns [[$db findMaster fakeram7_128x64] getHeight]]
set pin_channel 8.0
set pair_width [expr {2 * $bank_width + $pin_channel}]
set pair_spacing 0.54                                   ;# backs of neighbouring pairs, clear of M4 spacing
set pair_pitch [expr {$pair_width + $pair_spacing}]
set ingress_gap 40.0
set half_gap [on_sites [expr {($core_right - $core_left - $ingress_gap - 8 * $pair_width - 6 * $pair_spacing) / 2 - $site_width}]]
if {$half_gap < 14} { error "the core is too narrow for the bank pairs: a gap of $half_gap um is left in each half" }
foreach entry $banks {
    lassign $entry trp buffer inst
    set side [expr {$trp < 4 ? $trp : 7 - $trp}]
    set offset [expr {$side * $pair_pitch + ($side >= 2 ? $half_gap : 0)}]
    if {$trp < 4} {
        set pair_left [expr {$core_left + $offset}]
    } else {
        set pair_left [expr {$core_right - $offset - $pair_width}]
    }
    if {$buffer == 0} {
        place $inst $pair_left $core_bottom MY
    } else {
        place $inst [expr {$pair_left + $bank_width + $pin_channel}] $core_bottom R0
    }
}

# Solver stores at the north edge on both sides of the result FIFO, pins facing it.
set solver_gap 20.0
set store_width [on_sites [microns [[$db findMaster fakeram7_64x28] getWidth]]]
set store_height [microns [[$db findMaster fakeram7_64x28] getHeight]]
foreach entry [macros_of fakeram7_64x28 {^u_solver\..*\[(\d)\]()}] {
    lassign $entry store - inst
    if {$store == 0} {
        place $inst [expr {$centre - $solver_gap / 2 - $store_width}] [expr {$core_top - $store_height}] MY
    } else {
        place $inst [expr {$centre + $solver_gap / 2}] [expr {$core_top - $store_height}] R0
    }
}

# Lanes side by side in the north band, lane 0 west of the solver and lane 1 east. The FFT delay
# macros stand at the outer end of each lane, where its first SDF stages are, pins facing inward.
set lane_span 80.0
set delay_width [on_sites [microns [[$db findMaster fakeregfile_128x64] getWidth]]]
foreach entry [concat [macros_of fakeregfile_128x64 {^g_lane\[(\d)\]\..*delay(256)}] \
                      [macros_of fakeregfile_64x64 {^g_lane\[(\d)\]\..*delay(128)}]] {
    lassign $entry lane delay inst
    set height [microns [[$inst getMaster] getHeight]]
    set inner [expr {$solver_gap / 2 + $store_width + $lane_span + $delay_width}]
    if {$delay == 256} {
        set inner [expr {$inner + $pin_channel + $delay_width}]
    }
    if {$lane == 0} {
        place $inst [expr {$centre - $inner}] [expr {$core_top - $height}] MY
    } else {
        place $inst [expr {$centre + $inner - $delay_width}] [expr {$core_top - $height}] R0
    }
}

set strip $::env(ECO_STRIP_WIDTH)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} { error "macro [$inst getName] was not placed" }
        $inst setPlacementStatus FIRM
    }
}

# PLACEMENT GUIDES
# The reset synchronizers stay by their pins on the west edge. Other cells may share the region.
set middle [expr {($core_bottom + $core_top) / 2}]
set region [odb::dbRegion_create $block reset_synchronizers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round(($middle - 8) * $dbu)}] \
    [expr {round(($core_left + 12) * $dbu)}] [expr {round(($middle + 8) * $dbu)}]
set group [odb::dbGroup_create $region reset_synchronizers]
foreach inst [$block getInsts] {
    if {[string match {u_*_reset_sync.*} [$inst getName]]} { $group addInst $inst }
}
if {![llength [$group getInsts]]} { error "no reset synchronizer flops found" }

# PINS
# Ingress pins in the centre gap of the south edge, result pins between the solver stores on the
# north edge, clocks, resets and scan on the west edge. Release 1.0 placed them with place_pins inside
# those regions, core_clk at mid-height and l2_clk near the north end of the west edge. Later
# releases keep every pin where 1.0 put it, so that the SoC's routes to the block stay valid.
source flow/pin_placement.tcl

# TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ECO STRIPS
# Hold buffers and repeaters go along every macro pin edge and over the crossbar, so local density is
# capped there from the start.
proc density_strip {x1 y1 x2 y2} {
    set box [list [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
    set blockage [odb::dbBlockage_create $::block {*}$box]
    $blockage setMaxDensity $::env(ECO_STRIP_DENSITY)
    $blockage setSoft
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set x2 [microns [$box xMax]]
    set y1 [microns [$box yMin]]
    set y2 [microns [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        density_strip [expr {$x1 - $strip}] $y1 $x1 $y2
    } else {
        density_strip $x2 $y1 [expr {$x2 + $strip}] $y2
    }
}
density_strip $core_left [expr {$core_bottom + $bank_height}] $core_right [expr {$core_bottom + $bank_height + $strip}]

# POWER GRID
source flow/pdn.tcl

write_db $build/2_floorplan.odb
