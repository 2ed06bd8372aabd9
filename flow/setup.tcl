set build_dir $::env(BSE_BUILD)
set lib_dir $::env(BSE_LIB_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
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
foreach file [lsort [glob $lib_dir/SS/*.lib]] {
    read_liberty $file
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}

# flops without a scan twin, latches and clock gates stay out of repair
set_dont_use {DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICG*}

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.62
set aspect_ratio 1.5
# core width and height in um once the outline is frozen, with the run that sized it; empty sizes it anew
set frozen_core {}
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
# engine memories beside the band: codes, channel, count memories, channel, lengths, with halos
set beside_width 51.0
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
set place_density 0.65
# a macro input wire at least this long (um, bounding box) gets a strong driver
set channel_wire 40.0
set timing_derate 0.05

proc save_stage {name} {
    global build_dir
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
