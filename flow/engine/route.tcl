set lib_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $tools_dir/routing.tcl

read_db $build_dir/grt.odb
read_routed_constraints

# fill ahead of the router, so that decap cells meet its spacing rules
# each threshold flavour needs its own fillers, to continue its implant
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement -verbose

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set route_faults [mend_route]
puts "route faults: $route_faults"
set wiring_faults [wiring_fault_count]
puts "wiring faults: $wiring_faults"

save_stage routed

# slow and fast corners on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 5 -corner SS > $build_dir/routed_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF > $build_dir/routed_hold.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
