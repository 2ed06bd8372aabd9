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

# parasitics of each level, the engine's once per instance
read_spef $top_out/parasitics/$corner.spef
foreach engine $engines {
    read_spef -path [get_full_name $engine] $engine_out/parasitics/$corner.spef
}

# the top's constraints, read once the parasitics are in, so that the port budgets follow the mean
# arrival of the propagated clock as at sign-off; the engines' clk pins are on core_clk
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# the memories have one Liberty view for every corner, so they take the wider derate, as in the engine
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

report_parasitic_annotation -report_unannotated > $out_dir/$name.annotation.rpt

# an unannotated driver counts only where its net has a load; outputs left open have no wire
set stream [open $out_dir/$name.annotation.rpt]
set listed {}
set section ""
foreach line [split [read $stream] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {[string trim $line] ne "" && $section ne ""} {
        lappend listed [string trim $line]
    }
}
close $stream
set loaded {}
foreach line $listed {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
        set pin [get_ports -quiet [string trim $line]]
    }
    if {$pin eq ""} {
        error "unannotated driver [string trim $line] not found in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend loaded [string trim $line]
    }
}
set stream [open $out_dir/$name.unannotated.rpt w]
puts $stream "unannotated drivers with loads [llength $loaded] of [llength $listed]"
foreach pin $loaded {
    puts $stream $pin
}
close $stream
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
