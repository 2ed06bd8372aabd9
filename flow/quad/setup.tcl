set build_dir $::env(QUAD_BUILD)
set lib_dir $::env(QUAD_LIB_DIR)
set engine_views $::env(QUAD_ENGINE_VIEWS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set tools_dir [file join [file dirname [file dirname $flow_dir]] tools]
set common_flow_dir [file dirname $flow_dir]
set engine_master bse_engine

set_thread_count $::env(QUAD_THREADS)

# libraries: restricted cells, technology first, then the engine's abstract
read_lef $lib_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $lib_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $engine_views/$engine_master.lef

# one corner up to placement, slow and fast from the clock tree on; the engine has a model of each
if {![info exists lib_corners]} {
    set lib_corners {SS}
}
proc engine_model {corner} {
    global engine_views engine_master
    set file $engine_views/${engine_master}_$corner.lib
    if {![file exists $file]} {
        error "no timing model of the engine at $corner: $file"
    }
    return $file
}
if {[llength $lib_corners] > 1} {
    define_corners {*}$lib_corners
    foreach corner $lib_corners {
        foreach file [lsort [glob $lib_dir/$corner/*.lib]] {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner [engine_model $corner]
    }
} else {
    foreach file [lsort [glob $lib_dir/$lib_corners/*.lib]] {
        read_liberty $file
    }
    read_liberty [engine_model $lib_corners]
}

# flops without a scan twin, latches and clock gates stay out of repair
set_dont_use {DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICG*}

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set aspect_ratio 1.5
# logic strip under the engines: the top's cells take about 1,600 um2, and the strip also carries the
# stream's 136 pins and the 16 chains to the west edge
set strip_height 30.0
# rows left free under the engines' pin edge, for the pin escapes
set engine_halo 1.08
# the engines' frames carry their own margin of 2.16 um, so they may abut
set least_channel 0.0
set core_margin 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 4.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_south M5
set pin_layer_west M4

# placement
set place_density 0.45
set timing_derate 0.05

# spare groups: one a tile of about this pitch (um) whose rows cover this share of it
set spare_pitch 43.2
set spare_row_share 0.10
# every row within this distance of a group (um, Manhattan), for the layout check
set spare_distance 50

# clock tree and repair, in ps
set clock_skew 25
set clock_slew 45
# an engine's registers may lag the top's by this much before its clk pin moves up the tree
set lag_limit 12
set setup_margin 5
set hold_margin 5

# routing
set route_adjustment 0.25

proc save_stage {name} {
    global build_dir
    global_connect
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc read_constraints {} {
    global platform_dir
    read_sdc $::env(QUAD_SDC)
    source $platform_dir/setRC.tcl
    # the platform leaves M8 and M9 without resistance, which stops the drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

# scan_en stays free from the clock tree on, so that shift paths get hold repair with the rest
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

proc read_routed_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    free_scan_enable
    set_propagated_clock [all_clocks]
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc engines {} {
    global engine_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $engine_master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
