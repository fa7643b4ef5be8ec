set timing_corners {slow fast}
source flow/load.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# GLOBAL ROUTE
# Congestion is judged here, before detailed routing. The route must end without overflow, or the
# step stops with an error.
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_before_repair.rpt
report_tns >> $reports/groute_before_repair.rpt
report_worst_slack -min >> $reports/groute_before_repair.rpt

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5

# The ECO revision is timed with 10 ps of hold uncertainty, 5 ps more than the base, keeps 6 ps beyond
# it for a top, and can mend hold only where a spare is in reach and the held-wire step can cut the
# net. The SRAM data inputs lose about 10 ps between this repair and sign-off, so the repair aims at
# 24 ps over the base's 5 ps (run eco-held-4).
repair_timing -hold -hold_margin 24

# Setup repair on the global routes enlarges the inverters behind full-adder outputs, which have no
# larger size, up to the 150 ps limit (146.5 ps at sign-off in release 1.2). A last repair_design
# buffers the nets whose driver can't grow. It keeps 40% of the limit in hand, 90 ps, near the ECO
# revision's own target of 88 ps, because that revision can only connect spare cells: in the first
# base with spares, 232 nets lay over 88 ps, and 103 of them had no free spare within reach.
repair_design -slew_margin 40
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_slack.rpt
report_tns >> $reports/groute_slack.rpt
report_worst_slack -min >> $reports/groute_slack.rpt
report_tns -min >> $reports/groute_slack.rpt
report_design_area >> $reports/groute_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/groute_hold.rpt

source flow/repair_reports.tcl
report_repairs groute

write_db $build/6_groute.odb
