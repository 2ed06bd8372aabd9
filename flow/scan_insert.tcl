set scan_chain_count 16
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L)$}
set scan_skip_pattern {sync_ff}
set lockup_master DLLx1_ASAP7_75t_R

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# odb swaps only masters of the same pins, so the scan flop is a new instance under the old name
proc replace_flop {inst scan_master scan_enable} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
    if {[$inst isPlaced]} {
        set location [$inst getLocation]
        $scan setLocation [lindex $location 0] [lindex $location 1]
        $scan setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
}

# the flop keeps its D, CLK and QN nets; SDFH stores D with SE low, so QN has the same polarity
proc swap_scan_flops {} {
    global scan_flop_pattern scan_skip_pattern
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [scan_port_net scan_en]
    set swapped 0
    set skipped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp $scan_flop_pattern $master -> drive flavour]} {
            continue
        }
        if {[string match "*${scan_skip_pattern}*" [$inst getName]]} {
            incr skipped
            continue
        }
        set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
        if {$scan_master eq "NULL"} {
            error "no scan flop for $master"
        }
        replace_flop $inst $scan_master $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops, $skipped synchronizer flops left plain"
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            error "clock of [$inst getName] has no driver"
        }
        set source [$driver getInst]
        set input ""
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            error "cannot follow the clock of [$inst getName] through [$source getName]"
        }
        set net [$input getNet]
    }
    error "clock of [$inst getName] is too deep"
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains follow horizontal bands from north to south; each runs east along the band's lower
# half and back west along its upper half, so that both ends lie at the west edge
proc order_band {flops} {
    set by_y [lsort -integer -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    set outward [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    concat $outward $back
}

proc stitch_scan_chains {chain_file} {
    global scan_chain_count lockup_master
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [scan_center $inst] x y
        dict lappend domains [scan_clock_domain $inst] [list $inst $x $y]
    }
    set core_flops [lsort -integer -decreasing -index 2 [dict get $domains core_clk]]
    set out_flops [expr {[dict exists $domains out_clk] ? [dict get $domains out_clk] : {}}]
    if {[llength [dict keys $domains]] > 2} {
        error "scan flops on clocks other than core_clk and out_clk: [dict keys $domains]"
    }

    # chain lengths differ by one flop at most; the out_clk flops close the last chain
    set total [expr {[llength $core_flops] + [llength $out_flops]}]
    set lengths {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        lappend lengths [expr {($total * ($chain + 1)) / $scan_chain_count - ($total * $chain) / $scan_chain_count}]
    }
    if {[llength $out_flops] > [lindex $lengths end]} {
        error "[llength $out_flops] out_clk flops do not fit into the last chain of [lindex $lengths end]"
    }

    set chains {}
    set start 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set length [lindex $lengths $chain]
        if {$chain < $scan_chain_count - 1} {
            set members [order_band [lrange $core_flops $start [expr {$start + $length - 1}]]]
            set start [expr {$start + $length}]
            lappend chains [list $members {}]
        } else {
            lappend chains [list [order_band [lrange $core_flops $start end]] [order_band $out_flops]]
        }
    }

    set db [ord::get_db]
    set report [open $chain_file w]
    puts $report "# chain length clocks scan_in scan_out; then one flop a line, scan_in first"
    set chain 0
    foreach entry $chains {
        lassign $entry core_part out_part
        set previous [scan_port_net "scan_in\[$chain\]"]
        set lockup ""
        set members {}
        foreach item $core_part {
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            lappend members [$inst getName]
        }
        if {[llength $out_part]} {
            # a lockup latch holds the last core_clk bit through the low phase, so the first
            # out_clk flop samples it whatever the skew between the two trees
            set last [lindex $core_part end 0]
            set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
            [$lockup findITerm D] connect $previous
            [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$lockup findITerm Q] connect $previous
            lassign [scan_center $last] x y
            $lockup setLocation $x $y
            $lockup setPlacementStatus PLACED
            lappend members [$lockup getName]
            foreach item $out_part {
                set inst [lindex $item 0]
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                lappend members [$inst getName]
            }
        }
        connect_scan_out "scan_out\[$chain\]" $previous
        set clocks [expr {[llength $out_part] ? "core_clk,out_clk" : "core_clk"}]
        set flops [expr {[llength $core_part] + [llength $out_part]}]
        puts $report "chain $chain $flops $clocks scan_in\[$chain\] scan_out\[$chain\]"
        foreach name $members {
            puts $report "  $name"
        }
        incr chain
    }
    close $report
    puts "scan: [llength $chains] chains, lengths [lindex $lengths 0] to [lindex $lengths end], [llength $out_flops] out_clk flops behind a lockup latch in chain [expr {$scan_chain_count - 1}]"
}

# the output keeps its port buffer, which now reads the chain in place of the tie cell
proc connect_scan_out {port net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        [$block findBTerm $port] disconnect
        [$block findBTerm $port] connect $net
        return
    }
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}
