# the engines' own chains, from the engine's listing: one line "chain N LENGTH ..." a chain
proc engine_chain_lengths {listing} {
    if {![file exists $listing]} {
        error "no chain listing of the engine: $listing"
    }
    set lengths {}
    set file [open $listing]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain\s+(\d+)\s+(\d+)\s} $line -> chain length]} {
            dict set lengths $chain $length
        }
    }
    close $file
    if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3}} {
        error "expected chains 0 to 3 in $listing, found [dict keys $lengths]"
    }
    return $lengths
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc chain_iterm {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "no pin $name on [$inst getName]"
    }
    return $iterm
}

# a lockup latch on the clock net of a neighbouring top flop, placed at the engine pin it serves
proc add_lockup {name clock_flop data_net x y} {
    global lockup_master strip_row_top
    set block [ord::get_db_block]
    set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
    [$lockup findITerm D] connect $data_net
    [$lockup findITerm CLK] connect [[$clock_flop findITerm CLK] getNet]
    set output [odb::dbNet_create $block "${name}_q"]
    [$lockup findITerm Q] connect $output
    $lockup setLocation $x [expr {min($y, $strip_row_top)}]
    $lockup setPlacementStatus PLACED
    return $lockup
}

# Each top chain holds one engine chain (top chain 4k + j takes chain j of engine k) and a share of
# the top's flops, chosen by x so that a chain's top flops lie below or near its engine: first an
# outward run east along the lower half, then the engine behind a lockup latch at each of its pins,
# then a run back west along the upper half. The out_clk flops close the last chain behind a third
# latch.
proc stitch_quad_chains {chain_file engine_listing} {
    global scan_chain_count lockup_master engine_master
    set block [ord::get_db_block]
    set engine_lengths [engine_chain_lengths $engine_listing]
    set engine_insts [engines]

    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [scan_center $inst] x y
        dict lappend domains [scan_clock_domain $inst] [list $inst $x $y]
    }
    if {[llength [dict keys $domains]] > 2 || ![dict exists $domains core_clk]} {
        error "scan flops on clocks other than core_clk and out_clk: [dict keys $domains]"
    }
    set core_flops [lsort -integer -index 1 [dict get $domains core_clk]]
    set out_flops [expr {[dict exists $domains out_clk] ? [dict get $domains out_clk] : {}}]

    # top flops a chain: the rest of an even share once its engine chain is counted
    set engine_total 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        incr engine_total [dict get $engine_lengths [expr {$chain % 4}]]
    }
    set total [expr {$engine_total + [llength $core_flops] + [llength $out_flops]}]
    set quotas {}
    set given 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set share [expr {($total * ($chain + 1)) / $scan_chain_count - ($total * $chain) / $scan_chain_count}]
        set quota [expr {$share - [dict get $engine_lengths [expr {$chain % 4}]]}]
        if {$chain == $scan_chain_count - 1} {
            set quota [expr {[llength $core_flops] - $given}]
        }
        if {$quota < 2} {
            error "chain $chain has room for $quota core_clk top flops, fewer than one each side of its engine"
        }
        lappend quotas $quota
        incr given $quota
    }

    set db [ord::get_db]
    set report [open $chain_file w]
    puts $report "# chain length clocks scan_in scan_out; then one segment a line, scan_in first: a top flop or latch,"
    puts $report "# or an engine chain as INSTANCE scan_in\[N\] scan_out\[N\] LENGTH"
    set start 0
    set lengths {}
    set lockups 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set engine [lindex $engine_insts [expr {$chain / 4}]]
        set engine_chain [expr {$chain % 4}]
        set quota [lindex $quotas $chain]
        set members [lrange $core_flops $start [expr {$start + $quota - 1}]]
        set start [expr {$start + $quota}]

        # outward along the lower half, back along the upper half
        set by_y [lsort -integer -index 2 $members]
        set half [expr {[llength $by_y] / 2}]
        set outward [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
        set back [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]

        set listing {}
        set previous [scan_port_net "scan_in\[$chain\]"]
        foreach item $outward {
            set inst [lindex $item 0]
            [chain_iterm $inst SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            lappend listing "  [$inst getName]"
        }

        # into the engine
        set engine_in [chain_iterm $engine "scan_in\[$engine_chain\]"]
        lassign [pin_center $engine_in] x y
        set lockup [add_lockup "scan_lockup_enter_$chain" [lindex $outward end 0] $previous $x $y]
        lappend listing "  [$lockup getName]"
        $engine_in disconnect
        $engine_in connect [[$lockup findITerm Q] getNet]
        set engine_length [dict get $engine_lengths $engine_chain]
        lappend listing "  [$engine getName] scan_in\[$engine_chain\] scan_out\[$engine_chain\] $engine_length"

        # out of the engine
        set engine_out [chain_iterm $engine "scan_out\[$engine_chain\]"]
        set out_net [$engine_out getNet]
        if {$out_net eq "NULL"} {
            set out_net [odb::dbNet_create $block "scan_engine_${chain}_out"]
            $engine_out connect $out_net
        }
        lassign [pin_center $engine_out] x y
        set lockup [add_lockup "scan_lockup_leave_$chain" [lindex $back 0 0] $out_net $x $y]
        lappend listing "  [$lockup getName]"
        set previous [[$lockup findITerm Q] getNet]
        incr lockups 2
        foreach item $back {
            set inst [lindex $item 0]
            [chain_iterm $inst SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            lappend listing "  [$inst getName]"
        }

        # the out_clk flops close the last chain; the latch holds the last core_clk bit through
        # the low phase, so the first out_clk flop samples it whatever the skew between the trees
        set clocks core_clk
        if {$chain == $scan_chain_count - 1 && [llength $out_flops]} {
            set last [lindex $back end 0]
            lassign [scan_center $last] x y
            set lockup [add_lockup "scan_lockup_out_$chain" $last $previous $x $y]
            lappend listing "  [$lockup getName]"
            set previous [[$lockup findITerm Q] getNet]
            incr lockups
            foreach item [lsort -integer -decreasing -index 1 $out_flops] {
                set inst [lindex $item 0]
                [chain_iterm $inst SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                lappend listing "  [$inst getName]"
            }
            set clocks core_clk,out_clk
        }
        connect_scan_out "scan_out\[$chain\]" $previous

        set top_count [expr {[llength $members] + ($clocks eq "core_clk" ? 0 : [llength $out_flops])}]
        set length [expr {$top_count + $engine_length}]
        lappend lengths $length
        puts $report "chain $chain $length $clocks scan_in\[$chain\] scan_out\[$chain\] top $top_count engine $engine_length"
        puts $report [join $listing "\n"]
    }
    close $report
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts [format "scan: %d chains of %d to %d flops (%.2f%% apart), %d top flops, %d engine flops, %d lockup latches" \
        $scan_chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] \
        [expr {[llength $core_flops] + [llength $out_flops]}] $engine_total $lockups]
}
