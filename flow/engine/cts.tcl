set lib_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/spared.odb
read_constraints

free_scan_enable

# clock trees
# LVT buffers for a short insertion; skew bounded for the port budgets, which count from the mean arrival
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -max_skew $clock_skew -max_slew $clock_slew
set_propagated_clock [all_clocks]
report_clock_skew
save_stage cts_tree

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]

# setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization 75
repair_timing -hold -hold_margin $hold_margin -max_utilization 75
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -corner SS > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF > $build_dir/cts_hold.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage cts
