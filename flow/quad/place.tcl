source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../scan_insert.tcl
source $flow_dir/scan.tcl

read_db $build_dir/floorplan.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set strip_row_top 0
foreach row [$block getRows] {
    set strip_row_top [expr {max($strip_row_top, [[$row getBBox] yMin])}]
}
set strip_top [expr {$strip_row_top + round($row_height * $dbu)}]

# regions
# each engine's slices, idle and start flags and reset register stand in a fenced band under that
# engine, with the gates that feed their data pins. Regions close their rows to all other cells,
# so the dispatcher, the arbiter, the FIFO and the out_clk logic stay unfenced below the bands and
# are drawn to their own pins, the input stream west of the centre and the output stream east of it.
set slice_band [expr {round(8.1 * $dbu)}]
proc region {name box prefix} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set registers 0
    set gates 0
    foreach inst [$block getInsts] {
        if {![string equal -length [string length $prefix] $prefix [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        $group addInst $inst
        incr registers
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$data getNet] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [$driver getGroup] eq "NULL" && ![[$driver getMaster] isSequential]} {
                $group addInst $driver
                incr gates
            }
        }
    }
    if {$registers == 0} {
        error "region $name holds no instance"
    }
    puts "region $name: $registers registers and $gates gates"
}

set index 0
foreach engine [engines] {
    set frame [$engine getBBox]
    region engine_$index [list [$frame xMin] [expr {$strip_top - $slice_band}] [$frame xMax] $strip_top] "g_engine\[$index\]."
    incr index
}

# first placement, for the chain order
global_placement -density $place_density
stitch_quad_chains $build_dir/scan_chains.txt $::env(QUAD_ENGINE_CHAINS)
save_stage scan

# the constraints again, now that the lockup latches exist
read_sdc $::env(QUAD_SDC)

# a buffer at every data and scan port; scan_en, under case analysis here, gets its tree from
# repair once the clock tree frees it
buffer_ports

# repair would remove a port buffer while rebuffering its net, so the buffers on port nets are held
foreach bterm [$block getBTerms] {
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

# setup repair at the slow corner with variation
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# legalization can carry a repair buffer far from its net in the crowded strip (a scan output lost
# 190 ps so at 625 ps), so the repair runs once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $build_dir/placed_timing.rpt
report_checks -path_delay max -group_path_count 3 -through [get_pins -of_objects [get_cells -filter "ref_name == $engine_master" *]] > $build_dir/placed_engine_timing.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage placed
write_verilog $build_dir/placed.v
