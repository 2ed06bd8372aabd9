source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(BSE_NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc macro_size {master} {
    set found [[ord::get_db] findMaster $master]
    list [microns [$found getWidth]] [microns [$found getHeight]]
}

# macros by master, in name order
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] ni $macro_masters} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    dict lappend macros [$master getName] [$inst getName]
}
set expected {fakeram7_2048x39 4 fakeregfile_128x64 4 fakeram7_256x32 1 fakeram_256x128 1 fakeram_256x64 1}
dict for {master count} $expected {
    set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
    if {$found != $count} {
        error "expected $count of $master, found $found"
    }
    dict set macros $master [lsort [dict get $macros $master]]
}

# frame
# width: the band of facing pairs with a margin on each side, the die rounded up to the top's strap
# pitch; height: the band, the gap under it, the codes memory and the logic strip, on whole rows
lassign [macro_size fakeram7_2048x39] bank_width bank_height
lassign [macro_size fakeram_256x128] tallest_width tallest_height
set band_width [expr {4 * $bank_width + 2 * $symbol_channel + 2 * $macro_halo}]
set die_width [snap [expr {$band_width + 2 * $macro_halo + 2 * $core_margin}] $die_width_step]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [snap [expr {$bank_height + $band_gap + 2 * $macro_halo + $tallest_height + $logic_strip}] $row_height]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um (%.0f um2)" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# place_macro puts the pins on track and may move a macro a few nm past the core edge: step it back in
proc place {name x y orientation} {
    global core block
    set inst [$block findInst $name]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set right [microns [expr {max(0, [$box xMax] - [$core xMax])}]]
        set top [microns [expr {max(0, [$box yMax] - [$core yMax])}]]
        set left [microns [expr {max(0, [$core xMin] - [$box xMin])}]]
        set bottom [microns [expr {max(0, [$core yMin] - [$box yMin])}]]
        if {$right + $top + $left + $bottom == 0} {
            break
        }
        set x [expr {$x - $right + $left - 0.001 * ($right > 0) + 0.001 * ($left > 0)}]
        set y [expr {$y - $top + $bottom - 0.048 * ($top > 0) + 0.048 * ($bottom > 0)}]
    }
    $inst setPlacementStatus FIRM
}

# symbol buffer band
# two facing pairs across the north; R180 and MX bring the pins into the channel and the clock,
# address and enable pins to its south end
set band_bottom [expr {$core_top - $bank_height}]
set band_left [expr {$core_left + ($core_right - $core_left - $band_width) / 2}]
set pair_step [expr {2 * $bank_width + $symbol_channel + 2 * $macro_halo}]
set x $band_left
foreach {west east} [dict get $macros fakeram7_2048x39] {
    place $west $x $band_bottom R180
    place $east [expr {$x + $bank_width + $symbol_channel}] $band_bottom MX
    set x [expr {$x + $pair_step}]
}

# no rows under the band: the channels carry routing only and the banks' wrapper registers stand
# at their mouths
odb::dbBlockage_create $block [$core xMin] [expr {round(($band_bottom - $macro_halo) * $dbu)}] [$core xMax] [$core yMax]
foreach row [$block getRows] {
    if {[microns [[$row getBBox] yMax]] > $band_bottom - $macro_halo} {
        odb::dbRow_destroy $row
    }
}

# the small memories' pins are 24 nm squares at the macro's edge, 24 nm from the ends of its M4 supply
# bars; a pin column on an M3 track (69 spacing faults at one count memory) or on the M5 tracks (1,467
# at all four) made the router's access break the M4 spacing rules, so each small memory moves east
# until its pin column lies between the tracks of both layers
set m3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
proc track_fraction {grid value} {
    set first [microns [lindex [$grid getGridX] 0]]
    set pitch [microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
    set position [expr {($value - $first) / $pitch}]
    expr {$position - floor($position)}
}
proc pins_between_tracks {x width orientation} {
    global m3_grid m5_grid
    for {set step 0} {$step < 200} {incr step} {
        set moved [expr {$x + 0.001 * $step}]
        set pin_center [expr {$orientation eq "R180" ? $moved + $width - 0.012 : $moved + 0.012}]
        set m3 [track_fraction $m3_grid $pin_center]
        set m5 [track_fraction $m5_grid $pin_center]
        if {$m3 > 0.15 && $m3 < 0.85 && $m5 > 0.35 && $m5 < 0.65} {
            return $moved
        }
    }
    error "no position near $x puts the pins between the tracks"
}

# small memories
# one row under the band as facing pairs (codes and workspace, then the count memories two by two),
# with the lengths memory last, each pair's pins facing its own channel
set small_row [list \
    [dict get $macros fakeram_256x128] [dict get $macros fakeram_256x64] \
    {*}[dict get $macros fakeregfile_128x64] [dict get $macros fakeram7_256x32]]
set row_width [expr {4 * $small_channel + 3 * 2 * $macro_halo}]
foreach name $small_row {
    set row_width [expr {$row_width + [lindex [macro_size [[[$block findInst $name] getMaster] getName]] 0]}]
}
set small_top [expr {$band_bottom - $band_gap - $macro_halo}]
set x [expr {$core_left + ($core_right - $core_left - $row_width) / 2}]
foreach {west east} [lrange $small_row 0 5] {
    lassign [macro_size [[[$block findInst $west] getMaster] getName]] west_width west_height
    lassign [macro_size [[[$block findInst $east] getMaster] getName]] east_width east_height
    set x [pins_between_tracks $x $west_width R180]
    place $west $x [snap_down [expr {$small_top - $west_height}] $row_height] R180
    set x [pins_between_tracks [expr {$x + $west_width + $small_channel}] $east_width MX]
    place $east $x [snap_down [expr {$small_top - $east_height}] $row_height] MX
    set x [expr {$x + $east_width + 2 * $macro_halo}]
}
set single [lindex $small_row 6]
lassign [macro_size [[[$block findInst $single] getMaster] getName]] width height
set x [pins_between_tracks [expr {$x + $small_channel}] $width MX]
place $single $x [snap_down [expr {$small_top - $height}] $row_height] MX

# taps
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

# the router may drop a pin's access via onto the M5 track just inside the memory's pin edge, whose M4
# landing then comes within 24 nm of the memory's own supply bar (three markers at count memory 3 at
# 625 ps), so M5 is closed over that strip and the access via stands on the track outside the edge
set m5 [[ord::get_db_tech] findLayer M5]
foreach name $small_row {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R180"} {
        set strip_right [expr {[$box xMax] - round(0.030 * $dbu)}]
        set strip_left [expr {[$box xMax] - round(0.250 * $dbu)}]
    } else {
        set strip_left [expr {[$box xMin] + round(0.030 * $dbu)}]
        set strip_right [expr {[$box xMin] + round(0.250 * $dbu)}]
    }
    odb::dbObstruction_create $block $m5 $strip_left [$box yMin] $strip_right [$box yMax]
}

set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/scan.tcl
swap_scan_flops

set taps_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $tap_master} {
        set taps_area [expr {$taps_area + $area}]
    } elseif {[$master getName] ni $macro_masters} {
        set placed_area [expr {$placed_area + $area}]
    }
}
set core_total [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
puts [format "utilization: %.1f%% of the core as synthesized, %.1f%% with scan flops and taps (taps %.1f um2); cells fill %.1f%% of the %.0f um2 of rows" \
    [expr {100 * ($cell_area + $macro_area + $taps_area) / $core_total}] \
    [expr {100 * ($placed_area + $macro_area + $taps_area) / $core_total}] $taps_area \
    [expr {100 * ($placed_area + $taps_area) / $row_area}] $row_area]

save_stage floorplan
