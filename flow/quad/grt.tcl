set lib_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/cts.odb
read_routed_constraints

# global route
# the report file is written only where edges overflow, so an old one must not stand
file delete -force $build_dir/congestion.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt -verbose

# repair on routed wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -corner SS > $build_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF > $build_dir/grt_hold.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
write_guides $build_dir/grt.guide
save_stage grt
