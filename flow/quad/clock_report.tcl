set lib_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(QUAD_CLOCK_DESIGN)

# sign-off's parasitics where given (a folder with CORNER.spef), the constraints read after them
if {[info exists ::env(QUAD_PARASITICS)] && $::env(QUAD_PARASITICS) ne ""} {
    source $platform_dir/setRC.tcl
    foreach corner $lib_corners {
        read_spef -corner $corner $::env(QUAD_PARASITICS)/$corner.spef
    }
    read_routed_constraints
} else {
    read_routed_constraints
    estimate_parasitics -placement
}

source $flow_dir/clock.tcl

set report [open $::env(QUAD_CLOCK_REPORT) w]
puts $report "# arrival corner clock early late kind instance, in ps; an engine's figures include its own insertion"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set kind [expr {[get_property $cell ref_name] eq $engine_master ? "engine" : "top"}]
        foreach corner $lib_corners {
            lassign [rising_arrival $pin $clock_name $corner] early late
            if {$kind eq "engine"} {
                set insertion [engine_insertion $corner [get_property $pin slew_max_rise]]
                set early [expr {$early + $insertion}]
                set late [expr {$late + $insertion}]
            }
            puts $report [format "arrival %s %s %.3f %.3f %s %s" $corner $clock_name $early $late $kind [get_full_name $cell]]
        }
    }
}
close $report
