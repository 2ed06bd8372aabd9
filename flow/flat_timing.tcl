set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_out $::env(FLAT_TOP_OUT)
set engine_out $::env(FLAT_ENGINE_OUT)
set out_dir $::env(FLAT_REPORT_DIR)
file mkdir $out_dir
set name ${mode}_$corner

# libraries of the corner, memories last; the engine is read as its netlist, not as its model
foreach file [lsort [glob $::env(FLAT_LIB_DIR)/$corner/*.lib]] {
    read_liberty $file
}
foreach file $::env(FLAT_MACRO_LIBS) {
    read_liberty $file
}

# both levels' final netlists, as sign-off wrote them
read_verilog $engine_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design bse_quad

set engines [get_cells -filter "ref_name == bse_engine" *]
if {[llength $engines] != 4} {
    error "[llength $engines] engine instances in the top's netlist, 4 expected"
}

# the top's constraints; the engines' clk pins are on core_clk, so their trees are timed from it
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# the memories have one Liberty view for every corner, so they take the wider derate, as in the engine
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# parasitics of each level, the engine's once per instance
read_spef $top_out/parasitics/$corner.spef
foreach engine $engines {
    read_spef -path [get_full_name $engine] $engine_out/parasitics/$corner.spef
}

report_parasitic_annotation -report_unannotated > $out_dir/$name.annotation.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out_dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out_dir/$name.hold.rpt
report_worst_slack -max > $out_dir/$name.slack.rpt
report_worst_slack -min >> $out_dir/$name.slack.rpt
report_tns >> $out_dir/$name.slack.rpt

# paths that cross the boundary: into and out of every engine pin
set boundary_pins [get_pins -of_objects $engines -filter "direction == input"]
report_checks -path_delay max -through $boundary_pins -group_path_count 5 > $out_dir/$name.into_engines.rpt
report_checks -path_delay min -through $boundary_pins -group_path_count 5 >> $out_dir/$name.into_engines.rpt
set boundary_pins [get_pins -of_objects $engines -filter "direction == output"]
report_checks -path_delay max -through $boundary_pins -group_path_count 5 > $out_dir/$name.out_of_engines.rpt
report_checks -path_delay min -through $boundary_pins -group_path_count 5 >> $out_dir/$name.out_of_engines.rpt
puts "flat timing $name: done"
