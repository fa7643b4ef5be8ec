# HELD-WIRE ROUTING
# A scratch session on the DEF that scripts/eco_wires.py prepares: every net but those in its list
# of nets to route becomes special wiring with the very shapes of its wires, so that the router can
# neither move nor rip it, and the listed nets (the links of the changed nets to their kept wires, and
# the changed nets that are routed whole) are routed on the layers of ECO_ROUTE_LAYERS alone. The
# result is read back into the final DEF by scripts/eco_wires.py splice; this session's database is
# not kept.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
set work $::env(ECO_ROUTE_DIR)
read_def $work/scratch.def
set block [ord::get_db_block]

set handle [open $work/route_nets.txt]
set route {}
foreach name [split [read $handle] \n] {
    if {$name ne ""} { dict set route $name 1 }
}
close $handle
foreach name [dict keys $route] {
    if {[$block findNet $name] eq "NULL"} { error "net $name to route is not in the scratch DEF" }
}

# HOLD
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[dict exists $route [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y COREWIRE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    incr held
}
puts "held nets $held with $held_shapes shapes, nets to route [dict size $route]"
foreach name [dict keys $route] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { error "net $name to route has wires in the scratch DEF" }
}

# Special wiring keeps no non-default rule, so the held clock wires would get only the default
# spacing. The nets to route take the design's widest-spaced rule instead, whose wires must be as wide
# as the default ones on the routing layers: they then keep that spacing from every held wire.
lassign [split $::env(ECO_ROUTE_LAYERS) -] bottom top
set tech [[ord::get_db] getTech]
set widest ""
foreach rule [$block getNonDefaultRules] {
    set spacing [[$rule getLayerRule [$tech findLayer $top]] getSpacing]
    if {$widest eq "" || $spacing > $widest_spacing} {
        set widest $rule
        set widest_spacing $spacing
    }
}
if {$widest ne ""} {
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $top] getRoutingLevel]} continue
        if {[[$widest getLayerRule $layer] getWidth] != [$layer getWidth]} {
            error "rule [$widest getName] widens [$layer getName], which the splice would not keep"
        }
    }
    foreach name [dict keys $route] {
        [$block findNet $name] setNonDefaultRule $widest
    }
    puts "nets to route on rule [$widest getName]"
}

# ROUTE
set_routing_layers -signal $bottom-$top
global_route -critical_nets_percentage 0 -verbose
# The router's own options for this session come from the tool settings (tools/tools.mk).
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $work/route_drc.rpt -verbose 1 \
    {*}$::env(PNR_ECO_ROUTE_ARGS)
foreach name [dict keys $route] {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "net $name was not routed" }
}
write_def $work/routed.def
