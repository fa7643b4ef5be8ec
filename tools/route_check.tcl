# The place-and-route tool's check of the wiring that is there: it counts the violations of every wire
# in the loaded design, writes them to the report and routes nothing. Returns the count.
proc route_markers {report} {
    detailed_route -check_only -output_drc $report -verbose 0
    set handle [open $report]
    set markers [regexp -all {violation type} [read $handle]]
    close $handle
    return $markers
}

# Its check of the wiring for opens, dead ends, rings and joints by metal alone. Returns the count.
proc wiring_faults {} {
    return [check_wiring]
}
