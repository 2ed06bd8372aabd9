set build_dir $::env(BSE_BUILD)
set lib_dir $::env(BSE_LIB_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set tools_dir [file join [file dirname [file dirname $flow_dir]] tools]
set common_flow_dir [file dirname $flow_dir]
set top bse_engine
set macro_masters {fakeram7_2048x39 fakeregfile_128x64 fakeram7_256x32 fakeram_256x128 fakeram_256x64}

set_thread_count $::env(BSE_THREADS)

# libraries: restricted cells, technology first
read_lef $lib_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $lib_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
# one corner up to placement, slow and fast from the clock tree on; the memories have one typical
# view, which serves every corner
if {![info exists lib_corners]} {
    set lib_corners {SS}
}
if {[llength $lib_corners] > 1} {
    define_corners {*}$lib_corners
    foreach corner $lib_corners {
        foreach file [lsort [glob $lib_dir/$corner/*.lib]] {
            read_liberty -corner $corner $file
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
        }
    }
} else {
    foreach file [lsort [glob $lib_dir/$lib_corners/*.lib]] {
        read_liberty $file
    }
    foreach master $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
}

# flops without a scan twin, latches and clock gates stay out of repair
set_dont_use {DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICG*}

# frame
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# the top's M8 and M9 straps repeat every 21.6 um, so the die width is a multiple of that pitch and
# every copy of the engine meets the top's grid alike
set die_width_step 21.6
# die to core: room for the pin shapes and the row end caps
set core_margin 2.16
set macro_halo 1.08
# symbol buffer band: two facing pairs around routing-only channels
set symbol_channel 14.0
# the small memories stand in one row under the band, as facing pairs around narrow channels
set band_gap 10.8
set small_channel 9.0
# rows under the tallest small memory (the codes memory), for the logic and the boundary registers
set logic_strip 44.0
set row_min_width 4.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing; M8 and M9 belong to the top
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5

# placement
set place_density 0.58
# a macro input wire at least this long (um, bounding box) gets a strong driver
set channel_wire 40.0

# spare groups: one a tile of about this pitch (um) whose rows cover this share of it
set spare_pitch 43.2
set spare_row_share 0.10
# every row within this distance of a group (um, Manhattan), for the layout check
set spare_distance 50
set timing_derate 0.05

# clock tree and repair, in ps
set clock_skew 25
set clock_slew 45
set setup_margin 5
set hold_margin 5

# global route
set route_adjustment 0.25

# cells swapped or added since the grid was built get their supply pins tied on every save
proc save_stage {name} {
    global build_dir
    global_connect
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc read_constraints {} {
    global platform_dir
    read_sdc $::env(BSE_SDC)
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# scan_en stays free from the clock tree on, so that shift paths get hold repair with the rest; its
# own setup belongs to the shift mode's 10 ns, not to the functional period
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
