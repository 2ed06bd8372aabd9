set lib_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb
read_routed_constraints
foreach corner $lib_corners {
    read_spef -corner $corner $build_dir/views/${top}_$corner.spef
}

# clock arrival of the rising edge at every register and memory clock pin, earliest and latest
set register_pins [all_registers -edge_triggered -clock_pins]
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend memory_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
set report [open $build_dir/clock_insertion.txt w]
puts $report "# corner kind pins earliest latest mean, in ps from the clk pin"
foreach corner $lib_corners {
    foreach kind {register memory} pins [list $register_pins $memory_pins] {
        set arrivals {}
        foreach pin $pins {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no rising arrival at [get_full_name $pin] in $corner"
            }
            lappend arrivals $early $late
        }
        if {![llength $arrivals]} {
            error "no $kind clock pins"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "%s %s %d %.1f %.1f %.1f" $corner $kind [llength $pins] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    }
}
close $report
puts "clock insertion written to $build_dir/clock_insertion.txt"
