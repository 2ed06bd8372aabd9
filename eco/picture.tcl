# picture of the ECO in the top's strip: the new and replaced cells highlighted over 2.0's placement,
# with the nets that the ECO rerouted, drawn from the ECO's final DEF
set lib_dir $::env(BSE_LIB_DIR)

read_lef $lib_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $lib_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $::env(ECO_PICTURE_ENGINE_LEF)
read_def $::env(ECO_PICTURE_DEF)

set block [ord::get_db_block]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [regexp {^u_dispatch\.order_entry\\?\[\d\\?\]\\?\[(9|10)\\?\]} $name]
        || [string match u_dispatch.header_only_offered* $name]} {
        lappend changed $inst
    }
}
set rerouted {}
set counts [open $::env(ECO_PICTURE_COUNTS)]
set edited_nets [split [read $counts] "\n"]
close $counts
foreach line $edited_nets {
    if {[lindex $line 0] in {net moved_by_router crosses_centre}} {
        set net [$block findNet [lindex $line 1]]
        if {$net ne "NULL"} {
            lappend rerouted $net
        }
    }
}
puts "picture: [llength $changed] new or changed cells, [llength $rerouted] nets listed"

proc draw_picture {} {
    global changed rerouted
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Rulers" visible true
    foreach inst $changed {
        gui::highlight_inst [$inst getName] 0
    }
    foreach net $rerouted {
        gui::highlight_net [$net getName] 1
    }
    set box [split $::env(ECO_PICTURE_AREA) ","]
    # the strip's centre, between the dispatcher's side and the arbiter's
    set centre [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xCenter]]}]
    gui::add_ruler $centre [lindex $box 1] $centre [lindex $box 3] "centre"
    gui::zoom_to {*}$box
    save_image -resolution $::env(ECO_PICTURE_RESOLUTION) -area $box $::env(ECO_PICTURE)
}

gui::show draw_picture false
exit
