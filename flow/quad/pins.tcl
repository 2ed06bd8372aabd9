# south edge, west to east, in the order of bse
set south_pins {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend south_pins "s_axis_tdata\[$bit\]"
}
lappend south_pins core_clk core_rst_n out_clk out_rst_n
for {set bit 0} {$bit < 64} {incr bit} {
    lappend south_pins "m_axis_tdata\[$bit\]"
}
lappend south_pins m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready

# west edge beside the strip, north to south
set west_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_pins scan_en

# the pins spread evenly over the core's span of each edge
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]

set pitch [expr {($core_right - $core_left) / [llength $south_pins]}]
set x [expr {$core_left + $pitch / 2}]
foreach pin $south_pins {
    place_pin -pin_name $pin -layer $pin_layer_south -location [list $x $die_bottom] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

set pitch [expr {($strip_top - $core_bottom) / [llength $west_pins]}]
set y [expr {$strip_top - $pitch / 2}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer $pin_layer_west -location [list $die_left $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}
