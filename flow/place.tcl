source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan_insert.tcl

read_db $build_dir/floorplan.odb
read_constraints

# first placement, for the chain order
global_placement -density $place_density
stitch_scan_chains $build_dir/scan_chains.txt
save_stage scan

# the constraints again, now that the lockup latch exists
read_sdc $::env(BSE_SDC)

# timing-driven placement of the stitched netlist
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# slow corner with on-chip variation
estimate_parasitics -placement
set_timing_derate -early [expr {1 - $timing_derate}]
set_timing_derate -late [expr {1 + $timing_derate}]
report_checks -path_delay max -group_path_count 5 > $build_dir/placed_timing.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage placed
