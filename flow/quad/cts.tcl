set lib_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/spared.odb
read_constraints

free_scan_enable

# clock trees
# the engines' clk pins are sinks with their own insertion delay from the engines' models, so the
# tree brings the top's registers to the engines' registers, not to the engines' pins
# and spends no skew on paths (-no_timing), so that the two kinds of registers stay balanced
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -max_skew $clock_skew -max_slew $clock_slew -no_timing
set_propagated_clock [all_clocks]
report_clock_skew

# The tree builder leaves the engines' registers some 30 ps after the top's, one buffer's delay.
# An engine whose registers lag by more than the limit has the leaf buffer of its clk pin fed one
# level higher in the tree; the buffer stays, to drive the wire to the pin.
source $flow_dir/clock.tcl
set block [ord::get_db_block]
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
estimate_parasitics -placement
lassign [clock_balance SS] top_mean engine_arrivals
dict for {name arrival} $engine_arrivals {
    puts [format "clock balance: %s at %.1f ps, top registers at %.1f ps (SS)" $name $arrival $top_mean]
    if {$arrival - $top_mean < $lag_limit} {
        continue
    }
    set leaf_buffer [net_driver [[[$block findInst $name] findITerm clk] getNet]]
    set input [$leaf_buffer findITerm A]
    set parent [net_driver [$input getNet]]
    if {$parent eq "" || [$parent findITerm A] eq "NULL"} {
        puts "clock balance: $name has no higher level, left as built"
        continue
    }
    set feed [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $feed
    puts "clock balance: [$leaf_buffer getName] of $name now on [$feed getName]"
}

estimate_parasitics -placement
lassign [clock_balance SS] top_mean engine_arrivals
dict for {name arrival} $engine_arrivals {
    puts [format "clock balance: %s at %.1f ps, %+.1f ps from the top registers (SS)" $name $arrival [expr {$arrival - $top_mean}]]
}

# A chain's lockup latches ahead of an engine take that engine's pin clock, from a twin of the pin's
# leaf buffer on the same feed, so that they open half a period after the engine's first registers
# have sampled and their outputs meet those registers half a period before the next edge. On a top
# leaf they would launch a whole engine insertion later; on the pin's own leaf their wire would
# delay the engine's registers.
set lockups {}
foreach inst [$block getInsts] {
    if {![string match scan_lockup_enter_* [$inst getName]]} {
        continue
    }
    # through the buffers that repair may have put on the way
    set engine ""
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets] && $engine eq ""} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$load getMaster] getName] eq $engine_master} {
                set engine [$load getName]
            } elseif {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    if {$engine eq ""} {
        error "[$inst getName] feeds no engine"
    }
    dict lappend lockups $engine $inst
}
set index 0
dict for {name latches} $lockups {
    set leaf_buffer [net_driver [[[$block findInst $name] findITerm clk] getNet]]
    set twin [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_lockup_$index"]
    [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set net [odb::dbNet_create $block "clknet_lockup_$index"]
    $net setSigType CLOCK
    [$twin findITerm Y] connect $net
    set x 0
    set y 0
    foreach latch $latches {
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect $net
        set location [$latch getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
    }
    $twin setLocation [expr {$x / [llength $latches]}] [expr {$y / [llength $latches]}]
    $twin setPlacementStatus PLACED
    puts "clock balance: [llength $latches] lockup latches of $name on [$twin getName], fed from [[[$leaf_buffer findITerm A] getNet] getName]"
    incr index
}
detailed_placement
save_stage cts_tree

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]

# setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency > $build_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -corner SS > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF > $build_dir/cts_hold.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage cts
