set lib_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $tools_dir/routing.tcl

read_db $build_dir/routed.odb
read_routed_constraints

# repair on extracted wires, routed again round by round
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
repair_on_extracted_wires $setup_margin $hold_margin $extraction
set route_faults [mend_route]
puts "route faults: $route_faults"
set wiring_faults [wiring_fault_count]
puts "wiring faults: $wiring_faults"
check_placement -verbose
save_stage final
write_verilog $build_dir/final.v

# extraction drops the router's patches, so the database is written ahead of it
extract_parasitics -for_timing {*}$extraction
report_checks -path_delay max -group_path_count 5 -corner SS > $build_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF > $build_dir/final_hold.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
