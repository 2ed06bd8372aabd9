set lib_dir $::env(BSE_LIB_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $lib_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $lib_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach master {fakeram7_2048x39 fakeregfile_128x64 fakeram7_256x32 fakeram_256x128 fakeram_256x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(BSE_PICTURE_DEF)

proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::env(BSE_PICTURE_RESOLUTION) $::env(BSE_PICTURE)
}

# drawing needs the viewer's event loop, which runs offscreen too
gui::show draw_picture false
exit
