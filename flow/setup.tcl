set build_dir $::env(BSE_BUILD)
set lib_dir $::env(BSE_LIB_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set tools_dir [file join [file dirname $flow_dir] tools]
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
# one corner for synthesis-side stages, slow and fast from the clock tree on; the memories have
# one typical view, which serves both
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

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.62
set aspect_ratio 1.5
# core width and height in um, frozen at RTL freeze as run 003 sized them (62% at the first
# two-engine synthesis); empty sizes the core anew
set frozen_core {341.28 227.61}
# die to core: room for the pin shapes and the row end caps
set core_margin 2.16
# rows that stay free beside a macro
set macro_halo 1.08
set symbol_channel 14.0
# the small memories' pins escape upwards to M5 and M6 over the macros, so their channels stay narrow
set small_channel 6.0
# logic strip under the band, where the banks' wrapper registers meet the channel mouths
set band_gap 10.8
# least height of the logic strip under the engine memories, else they stand beside the band
set logic_strip 40.0
# logic channels beside the band, between the macro halos: the count memories' registers in the
# first, the codes', workspace's and lengths' in the second; the count channel carries their wires
# south as well and gets more than its share of the pins (840 of 1,347)
set count_channel 11.28
set memory_channel 4.62
# narrower row pieces between macros get no taps
set row_min_width 4.0
# west margin of each engine column
set column_margin 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_south M5
set pin_layer_west M4

# placement
# spreads the netlist after the builder's recovery (13,494 um2 movable) over about the area that
# 0.65 gave release 1.0's 15,171 um2
set place_density 0.58
# a macro input wire at least this long (um, bounding box) gets a strong driver
set channel_wire 40.0
set timing_derate 0.05

# clock tree and repair, in ps
set clock_skew 25
set clock_slew 45
set setup_margin 5
set hold_margin 5

# routing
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
    # the platform leaves M8 and M9 without resistance, which stops the drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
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
