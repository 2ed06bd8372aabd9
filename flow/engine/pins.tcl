# south edge, west to east, one group for each of the top's slices and registers below it
set pin_groups {
    {start_valid start_ready start_length start_origin start_crc start_tag start_stream start_flag_origin}
    {byte_valid byte_ready byte_data byte_last byte_flag_len}
    {rst_n clk idle}
    {out_valid out_ready out_data out_status}
    {scan_en scan_in scan_out}
}

# the ports of one name, a bus's bits in ascending order
proc ports_matching {port} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(\w+)(\[([0-9]+)\])?$} $name -> base - bit] && $base eq $port} {
            lappend found [list $name [expr {$bit eq "" ? -1 : $bit}]]
        }
    }
    if {![llength $found]} {
        error "no port $port"
    }
    lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}
}

set south_pins {}
set group_starts {}
foreach group $pin_groups {
    lappend group_starts [llength $south_pins]
    foreach port $group {
        lappend south_pins {*}[ports_matching $port]
    }
}
set port_count [llength [[ord::get_db_block] getBTerms]]
if {[llength $south_pins] != $port_count || [llength [lsort -unique $south_pins]] != $port_count} {
    error "the pin groups hold [llength $south_pins] pins for $port_count ports"
}

# the pins spread evenly over the core's span, with one empty pitch between groups
set die_bottom [microns [[$block getDieArea] yMin]]
set slots [expr {[llength $south_pins] + [llength $pin_groups] - 1}]
set pitch [expr {($core_right - $core_left) / $slots}]
set x [expr {$core_left + $pitch / 2}]
set index 0
foreach pin $south_pins {
    if {$index > 0 && $index in $group_starts} {
        set x [expr {$x + $pitch}]
    }
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $die_bottom] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
}
puts [format "pins: %d on the south edge at a %.3f um pitch" [llength $south_pins] $pitch]
