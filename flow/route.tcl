set timing_corners {slow fast}
source flow/load.tcl
read_db $build/6_groute.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless the rules change.
set antennas [check_antennas -report_file $reports/antenna.rpt]

set handle [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
set summary [open $reports/route_summary.rpt w]
puts $summary "routing violations $violations, antenna violations $antennas"
close $summary
if {$violations || $antennas} { error "$violations routing and $antennas antenna violations are left" }

write_db $build/7_route.odb
