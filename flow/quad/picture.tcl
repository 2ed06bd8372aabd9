set lib_dir $::env(QUAD_LIB_DIR)

read_lef $lib_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $lib_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $::env(QUAD_ENGINE_VIEWS)/bse_engine.lef
read_def $::env(QUAD_PICTURE_DEF)

proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    foreach layer [split $::env(QUAD_PICTURE_LAYERS)] {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::env(QUAD_PICTURE_RESOLUTION) $::env(QUAD_PICTURE)
}

# drawing needs the viewer's event loop, which runs offscreen too
gui::show draw_picture false
exit
