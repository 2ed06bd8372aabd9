set lib_corners {SS FF}
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow quad setup.tcl]
source $tools_dir/routing.tcl

set eco_build $::env(ECO_BUILD)
read_db $build_dir/final.odb
read_routed_constraints
set block [ord::get_db_block]
global_route -start_incremental

# each net's wiring before the edit, to count the nets that the router changed
proc wiring {} {
    global block
    set found [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        set boxes {}
        while {[$shapes next $shape]} {
            lappend boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
        dict set found [$net getName] $boxes
    }
    return $found
}
set wiring_before [wiring]

# nets with pins on both sides of the strip's centre
set core_area [$block getCoreArea]
set core_middle [expr {([$core_area xMin] + [$core_area xMax]) / 2}]
proc crossing {net} {
    global core_middle
    set sides {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend sides [expr {$x < $core_middle}]
    }
    expr {[llength [lsort -unique $sides]] > 1}
}
set crossing_before {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [crossing $net]} {
        lappend crossing_before [$net getName]
    }
}
set database [ord::get_db]

# netlist edits
# every new cell is named eco_* and every new net eco_net_*, new registers take the names that synthesis gives the
# patched RTL, and each cell is placed later beside the cells that its pins reach
set added_cells {}
set removed_cells {}
set touched_nets {}

# a new net is named after the cell function that drives it, with eco_net_ in place of eco_, because a
# netlist can't hold a cell and a net of one name
proc eco_net {name} {
    global block
    if {[string match eco_* $name]} {
        set name eco_net_[string range $name 4 end]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc touch {net} {
    global touched_nets
    if {[lsearch -exact $touched_nets [$net getName]] < 0} {
        lappend touched_nets [$net getName]
    }
}

proc add_cell {name master pins} {
    global block database added_cells
    set cell_master [$database findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    if {$inst eq "NULL"} {
        error "cell $name exists"
    }
    foreach {pin net_name} $pins {
        set net [eco_net $net_name]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
        touch $net
    }
    lappend added_cells $name
    return $inst
}

# the same nets on a cell of another function: the old cell is removed and the new one takes its nets,
# on pins of the same names unless renamed
proc replace_cell {old name master extra_pins {rename {}}} {
    global block removed_cells
    set inst [$block findInst $old]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $rename $pin]} {
                set pin [dict get $rename $pin]
            }
            lappend pins $pin [$net getName]
        }
    }
    odb::dbInst_destroy $inst
    lappend removed_cells $old
    return [add_cell $name $master [concat $pins $extra_pins]]
}

proc move_pin {inst_name pin net_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    set net [eco_net $net_name]
    $iterm connect $net
    touch $net
}

proc pin_net {inst_name pin} {
    global block
    return [[[[$block findInst $inst_name] findITerm $pin] getNet] getName]
}

# loads of one net that feed the given registers, one gate away
proc loads_into {net_name register_pattern} {
    global block
    set found {}
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            foreach sink [[$out getNet] getITerms] {
                if {[string match $register_pattern [[$sink getInst] getName]] && [[$sink getMTerm] getName] eq "D"} {
                    lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# dispatcher: header decode
# slice_eligible_n is 0 when the slice holds a first beat with tuser 0 in DISPATCH_IDLE and the
# queue has room; a block starts from it only without tlast, and a header-only packet with tlast
set slice_eligible_n _05983_
set slice_last _07529_
set slice_last_n _01927_
add_cell eco_header_blocked OR2x2_ASAP7_75t_R [list A $slice_eligible_n B $slice_last Y eco_header_blocked]
foreach {inst pin} {rebuffer2198 A remap1825 B remap2248 A} {
    move_pin $inst $pin eco_header_blocked
}
add_cell eco_header_only_take_n OR2x2_ASAP7_75t_R [list A $slice_eligible_n B $slice_last_n Y eco_header_only_take_n]
add_cell eco_header_only_take NOR2x1_ASAP7_75t_R [list A $slice_eligible_n B $slice_last_n Y eco_header_only_take]

# the slice is taken and the queue pushed for a header-only packet too
set header_start_n _05985_
add_cell eco_slice_keep AND2x2_ASAP7_75t_R [list A $header_start_n B eco_header_only_take_n Y eco_slice_keep]
foreach {inst pin} {_12415_ B remap1961 A} {
    move_pin $inst $pin eco_slice_keep
}

# entry 6's write enable has a push term of its own, configuration error or block start
replace_cell remap1921 eco_entry6_push OAI21x1_ASAP7_75t_R [list B eco_header_only_take_n] {A A1 B A2}

# expect_header takes tuser only where a first beat was expected
set expect_header _03066_
set tuser net1384
add_cell eco_expect_configuration AND2x2_ASAP7_75t_R [list A $expect_header B $tuser Y eco_expect_configuration]
move_pin _15841_ B eco_expect_configuration

# a free queue entry for the offered beat and for those in the slice and skid register:
# order_count + slice_valid + skid_valid < 8, from the registers' inverted outputs
set count_n {_02644_ _02645_ _02646_ _02647_}
set slice_valid_n _02715_
set skid_valid_n _02757_
add_cell eco_entry_majority_n MAJx2_ASAP7_75t_R [list A [lindex $count_n 0] B $slice_valid_n C $skid_valid_n Y eco_entry_majority_n]
add_cell eco_entry_free OA31x2_ASAP7_75t_R [list A1 [lindex $count_n 2] A2 [lindex $count_n 1] A3 eco_entry_majority_n \
    B1 [lindex $count_n 3] Y eco_entry_free]

# registered admission of configurations and header-only beats
set header_only_offered {u_dispatch.header_only_offered$_SDFF_PP0_}
replace_cell _15840_ eco_config_offered_next AND4x1_ASAP7_75t_R [list D eco_entry_free]
set tvalid net309
set tlast net1553
set not_accepted _09386_
add_cell eco_tuser_n INVx1_ASAP7_75t_R [list A $tuser Y eco_tuser_n]
add_cell eco_header_only_offered_next AND5x1_ASAP7_75t_R [list A $tvalid B eco_tuser_n C $tlast D $not_accepted \
    E eco_entry_free Y eco_header_only_offered_next]
add_cell $header_only_offered SDFHx1_ASAP7_75t_R [list CLK clknet_leaf_18_core_clk D eco_header_only_offered_next \
    SE net268 QN eco_header_only_offered_n]
replace_cell _09490_ eco_ready_blocked AND4x1_ASAP7_75t_R [list D eco_header_only_offered_n]

# order queue: a header-only entry carries the tag in the engine field
set tag {_07521_ _07525_}
set engine_index {_06014_ net1079}
foreach bit {0 1} {
    set data eco_entry_engine$bit
    set loads [loads_into [lindex $engine_index $bit] "u_dispatch.order_entry*"]
    add_cell $data AO22x1_ASAP7_75t_R [list A1 eco_header_only_take A2 [lindex $tag $bit] \
        B1 eco_header_only_take_n B2 [lindex $engine_index $bit] Y $data]
    foreach load $loads {
        move_pin {*}$load $data
    }
}

# two new bits in each entry, written as the others are: header-only (10) and ORG (9); each one's
# next state is AOI22(write_n, QN, write, data_n), the write enables taken from bit 8's cell
set entry_data_n [dict create 10 eco_header_only_take_n 9 _02758_]
set entry_name [dict create 10 header_only 9 origin_error]
set new_registers {}
for {set entry 0} {$entry < 8} {incr entry} {
    set cfg_register "u_dispatch.order_entry\\\[$entry\\\]\\\[8\\\]\$_DFFE_PP_"
    set cfg [$block findInst $cfg_register]
    set write_cell [[[[$cfg findITerm D] getNet] getFirstOutput] getInst]
    switch [[$write_cell getMaster] getName] {
        AO32x1_ASAP7_75t_R -
        AO32x1_ASAP7_75t_L {
            set write_n [pin_net [$write_cell getName] A1]
            set write [pin_net [$write_cell getName] B2]
        }
        AO22x1_ASAP7_75t_R {
            set write_n [pin_net [$write_cell getName] A2]
            set write [pin_net [$write_cell getName] B2]
        }
        default {
            error "unexpected write cell [$write_cell getName]"
        }
    }
    set clock [[[$cfg findITerm CLK] getNet] getName]
    set scan_enable [[[$cfg findITerm SE] getNet] getName]
    foreach bit {9 10} {
        set name [dict get $entry_name $bit]
        set register "u_dispatch.order_entry\\\[$entry\\\]\\\[$bit\\\]\$_DFFE_PP_"
        add_cell $register SDFHx1_ASAP7_75t_R [list CLK $clock D eco_entry${entry}_${name}_next SE $scan_enable \
            QN eco_entry${entry}_${name}_n]
        add_cell eco_entry${entry}_${name}_write AOI22x1_ASAP7_75t_R [list A1 $write_n A2 eco_entry${entry}_${name}_n \
            B1 $write B2 [dict get $entry_data_n $bit] Y eco_entry${entry}_${name}_next]
        lappend new_registers [list $register $cfg_register $bit]
    }
}

# the head entry's new bits, a copy of the engine field's multiplexer on the same head decodes:
# each half gives the inverted bit, and the NAND joins them
set head_high_n _01330_
set head_high net725
set head_decode_n {_06151_ _06964_ _06963_ _06153_}
foreach bit {10 9} {
    set name [dict get $entry_name $bit]
    set quarter {}
    for {set entry 0} {$entry < 8} {incr entry} {
        lappend quarter eco_entry${entry}_${name}_n
    }
    foreach half {low high} select [list $head_high $head_high_n] first {0 4} {
        add_cell eco_order_${name}_${half}_pair OA22x2_ASAP7_75t_R [list A1 [lindex $head_decode_n 0] \
            A2 [lindex $quarter $first] B1 [lindex $head_decode_n 1] B2 [lindex $quarter [expr {$first + 1}]] \
            Y eco_order_${name}_${half}_pair]
        add_cell eco_order_${name}_${half}_n OA332x1_ASAP7_75t_R [list A1 $select A2 [lindex $head_decode_n 2] \
            A3 [lindex $quarter [expr {$first + 2}]] B1 $select B2 [lindex $head_decode_n 3] \
            B3 [lindex $quarter [expr {$first + 3}]] C1 $select C2 eco_order_${name}_${half}_pair Y eco_order_${name}_${half}_n]
    }
    add_cell eco_order_$name NAND2x1_ASAP7_75t_R [list A eco_order_${name}_low_n B eco_order_${name}_high_n \
        Y eco_order_$name]
}

# the head entry's engine field, bit 1 joined from its halves (bit 0 has a net of its own)
add_cell eco_order_engine1 NAND2x1_ASAP7_75t_R [list A _06972_ B _06974_ Y eco_order_engine1]
set order_engine {_06969_ eco_order_engine1}

# entry bit 8 marks every entry answered without an engine: a configuration error or a header-only packet
replace_cell _12448_ eco_entry_status_only OAI21x1_ASAP7_75t_R [list B eco_header_only_take_n] {A A1 B A2}

# arbiter: status word bits 62 to 58 where the word is loaded from the order entry. The old logic gives
# CFG = 1 and zeros there, so CFG is cleared and LEN, ORG and the tag are set for a header-only entry,
# each by one gate after the word's multiplexer, whose own select path keeps its timing
set status_load _05636_
set skid_valid_n _02714_
add_cell eco_status_load AND2x2_ASAP7_75t_R [list A $status_load B $skid_valid_n Y eco_status_load]
proc word_bit {bit master pins} {
    global block
    set register "u_arbiter.skid_word\\\[$bit\\\]\$_DFFE_PP_"
    set word [[[$block findInst $register] findITerm D] getNet]
    set loads {}
    foreach iterm [$word getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    add_cell eco_word$bit $master [concat $pins [list Y eco_word$bit]]
    foreach load $loads {
        move_pin {*}$load eco_word$bit
    }
    [[$block findInst eco_word$bit] findITerm A] connect $word
}
add_cell eco_word62_keep NAND2x1_ASAP7_75t_R [list A eco_status_load B eco_order_header_only Y eco_word62_keep]
word_bit 62 AND2x2_ASAP7_75t_R [list B eco_word62_keep]
add_cell eco_word61_set AND3x1_ASAP7_75t_R [list A eco_status_load B eco_order_header_only C eco_order_origin_error \
    Y eco_word61_set]
word_bit 61 OR2x2_ASAP7_75t_R [list B eco_word61_set]
add_cell eco_word60_set AND2x2_ASAP7_75t_R [list A eco_status_load B eco_order_header_only Y eco_word60_set]
word_bit 60 OR2x2_ASAP7_75t_R [list B eco_word60_set]
add_cell eco_word59_set AND3x1_ASAP7_75t_R [list A eco_status_load B eco_order_header_only C [lindex $order_engine 1] \
    Y eco_word59_set]
word_bit 59 OR2x2_ASAP7_75t_R [list B eco_word59_set]
add_cell eco_word58_set AND3x1_ASAP7_75t_R [list A eco_status_load B eco_order_header_only C [lindex $order_engine 0] \
    Y eco_word58_set]
word_bit 58 OR2x2_ASAP7_75t_R [list B eco_word58_set]

# scan: each new register goes into its chain right after the register it was set beside, and
# takes over that register's place in front of the next one
proc insert_in_chain {register after} {
    global block
    set output [[[$block findInst $after] findITerm QN] getNet]
    set next {}
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        error "$after does not feed exactly one scan input"
    }
    set inst [$block findInst $register]
    [$inst findITerm SI] connect $output
    set iterm [lindex $next 0]
    $iterm disconnect
    $iterm connect [[$inst findITerm QN] getNet]
    touch $output
}
set chain_order [list [list $header_only_offered {u_dispatch.config_offered$_SDFF_PP0_}]]
foreach pair $new_registers {
    lassign $pair register cfg_register bit
    if {$bit == 9} {
        lappend chain_order [list $register $cfg_register]
        set previous $register
    } else {
        lappend chain_order [list $register $previous]
    }
}
foreach pair $chain_order {
    insert_in_chain {*}$pair
}

# the chain listing of the top, with the new registers in their places
set listing [open $build_dir/scan_chains.txt]
set lines [split [string trimright [read $listing] \n] \n]
close $listing
foreach pair $chain_order {
    lassign $pair register after
    set at [lsearch -exact $lines "  $after"]
    if {$at < 0} {
        error "$after is not in the chain listing"
    }
    set lines [linsert $lines [expr {$at + 1}] "  $register"]
    for {set header $at} {![string match "chain *" [lindex $lines $header]]} {incr header -1} {}
    set fields [lindex $lines $header]
    lset fields 2 [expr {[lindex $fields 2] + 1}]
    lset fields 7 [expr {[lindex $fields 7] + 1}]
    lset lines $header [join $fields " "]
}
set listing [open $eco_build/scan_chains.txt w]
puts $listing [join $lines \n]
close $listing

puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $touched_nets] nets touched"

# placement
# a new cell starts at the mean place of the placed cells that its signal nets reach, a new register
# beside the register it was set next to, and is then legalized with every other cell locked
proc signal_net {net} {
    expr {[$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]] && [llength [$net getITerms]] < 40}
}
# the dispatcher's gates stay west of the strip's centre and the arbiter's east of it
set side_margin [expr {[$block getDefUnits] * 2}]
proc is_arbiter {name} {
    expr {[string match eco_word* $name] || $name eq "eco_status_load"}
}
set pending $added_cells
for {set round 0} {$round < 4 && [llength $pending] > 0} {incr round} {
    set left {}
    foreach name $pending {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![signal_net $net] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
                    lassign [$other_inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            lappend left $name
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {[is_arbiter $name]} {
            set x [expr {max($x, $core_middle + $side_margin)}]
        } else {
            set x [expr {min($x, $core_middle - $side_margin - [[$inst getMaster] getWidth])}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set pending $left
}
if {[llength $pending] > 0} {
    error "no place found for $pending"
}
foreach pair $chain_order {
    lassign $pair register after
    set inst [$block findInst $register]
    $inst setLocation {*}[[$block findInst $after] getLocation]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set report [open $eco_build/placement.txt w]
foreach name $added_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "%-48s %-22s %9.3f %9.3f %s" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] [expr {$x < $core_middle ? "west" : "east"}]]
}
close $report

# fill again where the new cells left gaps, with each flavour's own fillers
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# routing: only the nets whose pins changed lose their wires and are routed again
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set report [open $eco_build/nets_rerouted.txt w]
puts $report [join [lsort $touched_nets] \n]
close $report
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental
detailed_route -output_drc $eco_build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set route_faults [mend_route]
puts "route faults: $route_faults"
set wiring_faults [wiring_fault_count]
puts "wiring faults: $wiring_faults"

# repair inside the ECO: hold at the fast corner and the electrical limits, only where the edit broke them
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extraction
set hold [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "before repair: hold [format %.2f $hold] ps, $limits limit violations"
if {$hold < 0 || $limits > 0} {
    global_route -start_incremental
    repair_design
    repair_timing -hold -hold_margin 0
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [$inst getName]]} {
            lappend locked $inst
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $eco_build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set route_faults [mend_route]
    puts "route faults after repair: $route_faults"
    extract_parasitics -for_timing {*}$extraction
}

# what the ECO changed: cells, rerouted nets and the nets that cross the strip's centre
set report [open $eco_build/eco_counts.txt w]
puts $report "cells_added [llength $added_cells]"
puts $report "cells_removed [llength $removed_cells]"
set wiring_after [wiring]
set rerouted {}
dict for {name shape} $wiring_after {
    if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $shape} {
        lappend rerouted $name
    }
}
puts $report "nets_rerouted [llength $rerouted]"
puts $report "nets_edited [llength $touched_nets]"
foreach name [lsort $rerouted] {
    if {[lsearch -exact $touched_nets $name] < 0} {
        puts $report "moved_by_router $name"
    }
}
foreach name [lsort $touched_nets] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "SIGNAL" && [crossing $net] && [lsearch -exact $crossing_before $name] < 0} {
        puts $report "crosses_centre $name"
    }
}
close $report

global_connect
write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v
report_checks -path_delay max -group_path_count 5 -corner SS > $eco_build/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF > $eco_build/final_hold.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
