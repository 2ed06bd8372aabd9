source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(BSE_NETLIST)
link_design bse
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

# macros by master and engine
# the engine number is the first number after "engine" in the instance path, whatever the separators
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
    set name [$inst getName]
    if {![regexp {engine[^0-9]*([0-9]+)} $name -> engine]} {
        error "no engine number in macro instance $name"
    }
    dict lappend macros $engine [list [$master getName] $name $inst]
}
set engines [lsort -integer [dict keys $macros]]
set engine_count [llength $engines]
if {$engine_count < 2 || $engine_count > 4} {
    error "expected macros of two to four engines, found engines $engines"
}

# outline
# sized from the synthesized area unless frozen; tap area per unit of core follows from the tap pitch
set tap_width [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set tap_share [expr {$tap_width / $tap_distance}]
set core_area [expr {($cell_area + $macro_area) / ($target_utilization - $tap_share)}]
set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] [expr {4 * $site_width}]]
set core_height [snap [expr {$core_width / $aspect_ratio}] $row_height]
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set column_width [expr {($core_right - $core_left) / $engine_count}]

proc macro_size {master} {
    set found [[ord::get_db] findMaster $master]
    list [microns [$found getWidth]] [microns [$found getHeight]]
}

# place_macro puts the pins on track and may move a macro a few nm past the core edge: step it back in
proc place {inst x y orientation} {
    global core
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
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
# four banks a column as two facing pairs; R180 and MX bring the pins into the channel and the
# clock, address and enable pins to its south end
lassign [macro_size fakeram7_2048x39] bank_width bank_height
set band_width [expr {4 * $bank_width + 2 * $symbol_channel + 2 * $macro_halo}]
if {$band_width > $column_width} {
    error [format "column of %.2f um holds no band of %.2f um" $column_width $band_width]
}
set band_bottom [expr {$core_top - $bank_height}]
set pair_step [expr {2 * $bank_width + $symbol_channel + 2 * $macro_halo}]
# width of the engine memories and their channels beside the band, with halos
set beside_width [expr {$count_channel + $memory_channel + 7 * $macro_halo}]
foreach master {fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
    set beside_width [expr {$beside_width + [lindex [macro_size $master] 0]}]
}
foreach engine $engines {
    set banks [lsort -index 1 [lsearch -all -inline -index 0 [dict get $macros $engine] fakeram7_2048x39]]
    if {[llength $banks] != 4} {
        error "engine $engine has [llength $banks] symbol buffer banks"
    }
    set x [expr {$core_left + $engine * $column_width + ($column_width - $band_width) / 2}]
    if {$column_width - $band_width - $column_margin >= $beside_width} {
        set x [expr {$core_left + $engine * $column_width + $column_margin}]
    }
    foreach {west east} $banks {
        place [lindex $west 2] $x $band_bottom R180
        place [lindex $east 2] [expr {$x + $bank_width + $symbol_channel}] $band_bottom MX
        set x [expr {$x + $pair_step}]
    }
}

# engine memories
# below the band when the core is tall enough to keep a logic strip under them, else beside the band
lassign [macro_size fakeram_256x128] tallest_width tallest_height
set strip_left [expr {$band_bottom - $band_gap - 2 * $macro_halo - $tallest_height - $core_bottom}]
set memories_beside [expr {$strip_left < $logic_strip}]

if {!$memories_beside} {
    odb::dbBlockage_create $block [$core xMin] [expr {round(($band_bottom - $macro_halo) * $dbu)}] [$core xMax] [$core yMax]

    # rows under the band would only take taps
    foreach row [$block getRows] {
        if {[microns [[$row getBBox] yMax]] > $band_bottom - $macro_halo} {
            odb::dbRow_destroy $row
        }
    }
} else {
    # routing-only channels between facing banks
    foreach engine $engines {
        set x [expr {$core_left + $engine * $column_width + $column_margin}]
        for {set pair 0} {$pair < 2} {incr pair} {
            set channel_left [expr {$x + $bank_width}]
            odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] [expr {round(($band_bottom - $macro_halo) * $dbu)}] \
                [expr {round(($channel_left + $symbol_channel) * $dbu)}] [$core yMax]
            set x [expr {$x + $pair_step}]
        }
    }
}
# facing pairs below the band, with each channel open to the engine logic around it; the
# channels are narrower than the shortest row piece that tapcell keeps, so they hold no cells
set small_order {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_128x64 fakeregfile_128x64 fakeregfile_128x64 fakeram7_256x32}
set small_top [expr {$band_bottom - $band_gap - $macro_halo}]
foreach engine [expr {$memories_beside ? {} : $engines}] {
    set members [dict get $macros $engine]
    set row {}
    foreach master [lsort -unique $small_order] {
        set found [lsort -index 1 [lsearch -all -inline -index 0 $members $master]]
        set wanted [llength [lsearch -all $small_order $master]]
        if {[llength $found] != $wanted} {
            error "engine $engine has [llength $found] of $master, expected $wanted"
        }
        dict set pool $master $found
    }
    foreach master $small_order {
        set rest [dict get $pool $master]
        lappend row [lindex $rest 0]
        dict set pool $master [lrange $rest 1 end]
    }

    set row_width 0.0
    foreach member $row {
        set row_width [expr {$row_width + [lindex [macro_size [lindex $member 0]] 0]}]
    }
    set row_width [expr {$row_width + 4 * $small_channel + 3 * 2 * $macro_halo}]
    if {$row_width > $column_width} {
        error [format "column of %.2f um holds no memory row of %.2f um" $column_width $row_width]
    }
    set x [expr {$core_left + $engine * $column_width + ($column_width - $row_width) / 2}]
    foreach {west east} [lrange $row 0 5] {
        lassign [macro_size [lindex $west 0]] west_width west_height
        lassign [macro_size [lindex $east 0]] east_width east_height
        place [lindex $west 2] $x [snap_down [expr {$small_top - $west_height}] $row_height] R180
        set x [expr {$x + $west_width}]
        set x [expr {$x + $small_channel}]
        place [lindex $east 2] $x [snap_down [expr {$small_top - $east_height}] $row_height] MX
        set x [expr {$x + $east_width + 2 * $macro_halo}]
    }
    set single [lindex $row 6]
    lassign [macro_size [lindex $single 0]] width height
    set x [expr {$x + $small_channel}]
    place [lindex $single 2] $x [snap_down [expr {$small_top - $height}] $row_height] MX
}

# beside the band: the count memories face a logic channel on the band side that holds their
# registers and the counter; the codes and workspace stand back to back with them and face a second
# channel, which they share with the lengths memory across it
foreach engine [expr {$memories_beside ? $engines : {}}] {
    set members [dict get $macros $engine]
    set x [expr {$core_left + $engine * $column_width + $column_margin + $band_width + 2 * $macro_halo + $count_channel}]
    set y $band_bottom
    set counts [lsort -index 1 [lsearch -all -inline -index 0 $members fakeregfile_128x64]]
    if {[llength $counts] != 4} {
        error "engine $engine has [llength $counts] count memories, expected 4"
    }
    foreach member $counts {
        place [lindex $member 2] $x $y MX
        set y [snap [expr {$y + [lindex [macro_size fakeregfile_128x64] 1]}] $row_height]
    }

    set x [expr {$x + [lindex [macro_size fakeregfile_128x64] 0] + 2 * $macro_halo}]
    set y $band_bottom
    foreach master {fakeram_256x128 fakeram_256x64} {
        set found [lsearch -all -inline -index 0 $members $master]
        if {[llength $found] != 1} {
            error "engine $engine has [llength $found] of $master, expected 1"
        }
        place [lindex $found 0 2] $x $y R180
        set y [snap [expr {$y + [lindex [macro_size $master] 1]}] $row_height]
    }

    set x [expr {$x + $tallest_width + 2 * $macro_halo + $memory_channel}]
    set found [lsearch -all -inline -index 0 $members fakeram7_256x32]
    if {[llength $found] != 1} {
        error "engine $engine has [llength $found] lengths memories, expected 1"
    }
    place [lindex $found 0 2] $x $band_bottom MX
}

# taps
# the symbol channels are for routing only, so their row pieces go before the taps; the logic
# channels beside the band keep theirs
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
set routing_channels [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $routing_channels {
        if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] && [$box yMax] > [$channel yMin]} {
            odb::dbRow_destroy $row
            break
        }
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/scan_insert.tcl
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
puts [format "utilization: %.1f%% as sized (synthesis), %.1f%% with scan flops and taps (taps %.1f um2)" \
    [expr {100 * ($cell_area + $macro_area + $taps_area) / $core_total}] \
    [expr {100 * ($placed_area + $macro_area + $taps_area) / $core_total}] $taps_area]

save_stage floorplan
