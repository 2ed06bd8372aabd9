source $common_flow_dir/scan_insert.tcl
set scan_chain_count 4

# four strips of the core from west to east, one chain each; a chain runs north through the west half
# of its strip and back south through the east half, so that both ends lie at the south edge
proc order_strip {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    concat $north $south
}

proc stitch_engine_chains {chain_file} {
    global scan_chain_count
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set domain [scan_clock_domain $inst]
        if {$domain ne "clk"} {
            error "scan flop [$inst getName] is clocked from $domain"
        }
        lassign [scan_center $inst] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]

    # chain lengths differ by one flop at most
    set total [llength $flops]
    set report [open $chain_file w]
    puts $report "# chain length clocks scan_in scan_out; then one flop a line, scan_in first"
    set lengths {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set first [expr {($total * $chain) / $scan_chain_count}]
        set last [expr {($total * ($chain + 1)) / $scan_chain_count - 1}]
        set members [order_strip [lrange $flops $first $last]]
        lappend lengths [llength $members]

        set previous [scan_port_net "scan_in\[$chain\]"]
        puts $report "chain $chain [llength $members] core_clk scan_in\[$chain\] scan_out\[$chain\]"
        foreach item $members {
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $report "  [$inst getName]"
        }
        connect_scan_out "scan_out\[$chain\]" $previous
    }
    close $report
    puts "scan: $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $total in all"
}
