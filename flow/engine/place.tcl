source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_db $build_dir/floorplan.odb
read_constraints

# first placement, for the chain order
global_placement -density $place_density
stitch_engine_chains $build_dir/scan_chains.txt
save_stage scan

# a buffer at every data and scan port; scan_en, under case analysis here, gets its tree from
# repair once the clock tree frees it
buffer_ports

# repair would remove a port buffer while rebuffering its net, as it did once on an input data bit,
# so the buffers on port nets are held from here on
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# timing-driven placement of the stitched netlist
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design

# setup repair at the slow corner with variation, mainly the long wires from the wrapper registers
# up the symbol buffer channels
set_timing_derate -early [expr {1 - $timing_derate}]
set_timing_derate -late [expr {1 + $timing_derate}]
repair_timing -setup -setup_margin $setup_margin -max_utilization 75
detailed_placement

# repair leaves some of those drivers at x1: a wire that runs up a channel, where no buffer can
# stand, gets a strong driver at the channel mouth instead
set block [ord::get_db_block]
set weak_drivers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$net getTermBBox]
        set span [expr {double([$box getDX] + [$box getDY]) / [$block getDefUnits]}]
        if {$span < $channel_wire} {
            continue
        }
        foreach driver [$net getITerms] {
            set cell [[[$driver getInst] getMaster] getName]
            if {[$driver getIoType] eq "OUTPUT" && [regexp {^(INV|BUF)x[12]_ASAP7_75t_[LR]$} $cell]} {
                dict set weak_drivers [[$driver getInst] getName] $cell
            }
        }
    }
}
dict for {name cell} $weak_drivers {
    regexp {^(INV|BUF)} $cell kind
    replace_cell $name ${kind}x8_ASAP7_75t_L
}
puts "channel drivers strengthened: [dict size $weak_drivers]"
detailed_placement

# a second round on what the strong drivers left
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization 75
detailed_placement
check_placement -verbose

# slow corner with on-chip variation
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $build_dir/placed_timing.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage placed
write_verilog $build_dir/placed.v
