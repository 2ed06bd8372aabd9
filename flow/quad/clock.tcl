# the engine's own insertion delay at a corner and clock pin slew: max_clock_tree_path of its clk
# pin, rising, interpolated in the model's table
proc engine_insertion {corner slew} {
    set text [read [set file [open [engine_model $corner]]]][close $file]
    set at [string first "max_clock_tree_path" $text]
    if {$at < 0} {
        error "the engine's $corner model has no max_clock_tree_path"
    }
    set arc [string range $text $at end]
    if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^;]*)\)\s*;} $arc -> template values]} {
        error "no rising table of max_clock_tree_path in the engine's $corner model"
    }
    set values [regexp -all -inline {[-0-9.eE]+} $values]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [string cat {lu_table_template\(\s*} $template {\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}]
    if {![regexp $pattern $text -> index]} {
        error "no index of table template $template in the engine's $corner model"
    }
    set index [split [string map {" " ""} $index] ,]
    if {[llength $index] != [llength $values]} {
        error "max_clock_tree_path of the engine's $corner model is no one-dimensional table"
    }
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# rising arrival at a clock pin, midway between early and late
proc rising_arrival {pin clock_name corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock_name at [get_full_name $pin] in $corner"
    }
    list $early $late
}

# mean arrival of the top's core_clk registers, and each engine's registers by its pin and model
proc clock_balance {corner} {
    global engine_master
    set sum 0.0
    set count 0
    set engines {}
    foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        lassign [rising_arrival $pin core_clk $corner] early late
        if {[get_property $cell ref_name] eq $engine_master} {
            set slew [get_property $pin slew_max_rise]
            dict set engines [get_full_name $cell] [expr {($early + $late) / 2 + [engine_insertion $corner $slew]}]
        } else {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    list [expr {$sum / $count}] $engines
}
