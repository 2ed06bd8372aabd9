source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(QUAD_NETLIST)
link_design bse_quad
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

set engine_insts [engines]
if {[llength $engine_insts] != 4} {
    error "expected four engines, found [llength $engine_insts]"
}
set frame [[ord::get_db] findMaster $engine_master]
set engine_width [microns [$frame getWidth]]
set engine_height [microns [$frame getHeight]]

# outline
# the engines stand in a row across the north with the strip below them, in a 3:2 outline; the
# frames' own margins keep them apart, so the row sets the least width and the strip the least
# height, and the outline grows to whichever of the two binds
set row_width [expr {4 * $engine_width + 5 * $least_channel}]
set core_height [snap [expr {max($engine_height + $engine_halo + $strip_height, $row_width / $aspect_ratio)}] $row_height]
set core_width [snap [expr {max($core_height * $aspect_ratio, $row_width)}] [expr {4 * $site_width}]]
set channel [expr {($core_width - 4 * $engine_width) / 5}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: engine %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um, channels %.3f um, strip %.3f um" \
    $engine_width $engine_height $core_width $core_height $die_width $die_height $channel \
    [expr {$core_height - $engine_height - $engine_halo}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# engines
# flush with the north edge, engine 0 at the west; place_macro puts the pins on track
set engine_bottom [snap_down [expr {$core_top - $engine_height}] $row_height]
set index 0
foreach inst $engine_insts {
    set x [snap_down [expr {$core_left + $channel + $index * ($engine_width + $channel)}] $site_width]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $engine_bottom] -orientation R0
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] || [$box xMax] > [$core xMax]} {
        error "[$inst getName] lies outside the core"
    }
    incr index
}
set engine_bottom [microns [[[lindex $engine_insts 0] getBBox] yMin]]
set strip_top [snap_down [expr {$engine_bottom - $engine_halo}] $row_height]

# only the strip holds cells: the channels beside the engines carry the grid and wires alone
odb::dbBlockage_create $block [$core xMin] [expr {round($strip_top * $dbu)}] [$core xMax] [$core yMax]
foreach row [$block getRows] {
    if {[microns [[$row getBBox] yMax]] > $strip_top + 1e-6} {
        odb::dbRow_destroy $row
    }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $engine_halo -halo_width_y $engine_halo -row_min_width $row_min_width

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/../scan_insert.tcl
swap_scan_flops

# areas: the top's own cells and taps, the engine frames, and the strip
set taps_area 0.0
set cells_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $tap_master} {
        set taps_area [expr {$taps_area + $area}]
    } elseif {[$master getName] ne $engine_master} {
        set cells_area [expr {$cells_area + $area}]
    }
}
set core_total [expr {$core_width * $core_height}]
set strip_total [expr {$core_width * ($strip_top - $core_bottom)}]
puts [format "utilization: core %.1f um2, engine frames %.1f um2, strip %.1f um2 holds %.1f um2 of cells with scan flops and %.1f um2 of taps (%.1f%%)" \
    $core_total [expr {4 * $engine_width * $engine_height}] $strip_total $cells_area $taps_area \
    [expr {100 * ($cells_area + $taps_area) / $strip_total}]]

save_stage floorplan
