set engine_flow_dir [file dirname [file normalize [info script]]]

proc objects {kind patterns} {
    set found [get_$kind -quiet $patterns]
    if {![llength $found]} {
        error "no $kind match $patterns"
    }
    return $found
}

# the ten worst endpoints of a class as ranked rows, and the full report of the worst in the log; a
# class that matches no path fails the session
proc path_class {label checks args} {
    global level mode corner check side rows
    if {$check ni $checks} return
    puts "# $label, $level $mode $corner $check"
    set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "class '$label' matches no $check path at $level in $mode at $corner"
    }

    # each path group gives its own worst path to an endpoint, so an endpoint in two groups keeps its worse one
    set by_endpoint {}
    foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $by_endpoint $endpoint] || $slack < [lindex [dict get $by_endpoint $endpoint] 0]} {
            dict set by_endpoint $endpoint [list $slack $endpoint $end]
        }
    }
    set ranked [lrange [lsort -real -index 0 [dict values $by_endpoint]] 0 9]

    set lines {}
    set rank 0
    foreach entry $ranked {
        lassign $entry slack endpoint end
        # crossings are timed against their set_max_delay bound, not a clock period
        if {[string match crossing* $label] && ![$end is_path_delay]} {
            error "class '$label' is not bounded by set_max_delay at $endpoint"
        }
        set startpoint [get_full_name [get_property $end startpoint]]
        incr rank
        lappend lines [join [list row $level $label $mode $corner $check $rank [format %.2f $slack] $endpoint $startpoint] \t]
    }
    set options $args
    dict set options -to [get_property [lindex $ranked 0 2] endpoint]

    # the report goes to the session's log, because sta leaves with_output_to_variable empty for
    # report_checks; the path ends found above are freed by it, so only the rows' text outlives it
    report_checks -path_delay $side {*}$options -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 2
    flush stdout
    foreach line $lines {
        puts $rows $line
    }
}

# the engine's own paths; prefix is empty in the engine, the instance path in a flat top
proc engine_classes {prefix} {
    set engine ${prefix}u_

    # reset register to the units
    path_class "engine reset register" {setup hold} \
        -from [objects cells ${prefix}unit_rst_n*] -to [objects cells ${engine}*]

    path_class "mtf list to list" {setup hold} \
        -from [objects cells ${engine}mtf.list*] -to [objects pins ${engine}mtf.list*/D]
    path_class "mtf list to match" {setup hold} \
        -from [objects cells ${engine}mtf.list*] -to [objects pins ${engine}mtf.match\[*/D]
    path_class "mtf match to list" {setup hold} \
        -from [objects cells ${engine}mtf.match\[*] -to [objects pins ${engine}mtf.list*/D]

    # count update through the two-port memories
    path_class "count read" {setup hold} \
        -from [objects pins ${engine}count_ram*.u_macro/rclk] -to [objects pins ${engine}count_ram*.rd_data*/D]
    path_class "count increment, bypass" {setup hold} \
        -from [objects cells [list ${engine}count_ram*.rd_data* ${engine}counter.stage_count* ${engine}counter.stage_match*]] \
        -to [objects pins ${engine}counter.stage_count*/D]
    path_class "count write data, mask" {setup hold} \
        -from [objects cells ${engine}counter.*] \
        -to [objects pins [list ${engine}count_ram*.wr_data_q*/D ${engine}count_ram*.wr_mask_q*/D]]

    # code assignment
    path_class "builder table select to next code" {setup hold} \
        -from [objects cells ${engine}builder.codes_table*] -to [objects pins ${engine}builder.code_next*/D]
    path_class "code write-back" {setup hold} \
        -from [objects cells [list ${engine}length_ram.rdata* ${engine}code_ram.rdata* ${engine}builder.code_next*]] \
        -to [objects pins [list ${engine}code_ram.wdata_q*/D ${engine}builder.code_next*/D]]

    # memory reads
    path_class "code read" {setup hold} \
        -from [objects pins ${engine}code_ram.u_macro/clk] -to [objects pins ${engine}code_ram.rdata*/D]
    path_class "lengths read" {setup hold} \
        -from [objects pins ${engine}length_ram.u_macro/clk] -to [objects pins ${engine}length_ram.rdata*/D]
    path_class "workspace read" {setup hold} \
        -from [objects pins ${engine}builder.u_workspace.u_macro/clk] -to [objects pins ${engine}builder.u_workspace.rdata*/D]
    path_class "symbol read" {setup hold} \
        -from [objects pins ${engine}symbol_buffer.u_bank*.u_macro/clk] -to [objects pins ${engine}symbol_buffer.u_bank*.rdata*/D]

    set bank ${engine}symbol_buffer.u_bank*
    path_class "symbol channel" {setup hold} \
        -from [objects cells [list $bank.addr_q* $bank.wdata_q* $bank.we_q* $bank.req_q*]] \
        -to [objects pins [list $bank.u_macro/addr_in* $bank.u_macro/wd_in* $bank.u_macro/we_in $bank.u_macro/ce_in]]
}

# pin groups of the engine's boundary
set engine_inputs {start_valid start_origin[*] start_crc[*] start_tag[*] start_stream[*] start_flag_origin
    byte_valid byte_data[*] byte_last byte_flag_len out_ready}
set engine_outputs {start_ready byte_ready out_valid out_data[*] out_status idle}

if {[info exists engine_classes_only]} {
    return
}

set level engine
set mode $::env(MARGIN_MODE)
set corner $::env(MARGIN_CORNER)
set out_dir $::env(MARGIN_DIR)
file mkdir $out_dir
set lib_corners [list $corner]
source $engine_flow_dir/setup.tcl

# the layout that sign-off extracted, beside its parasitics, because the build's own database may have
# moved on since and would then no longer match them
set design [file join [file dirname $::env(MARGIN_PARASITICS)] layout final.def]
set spef [file join $::env(MARGIN_PARASITICS) $corner.spef]
set sdc constraints/engine_$mode.sdc
foreach file [list $design $spef $sdc] {
    if {![file readable $file]} {
        error "missing input: $file"
    }
}
read_def $design
read_spef $spef

# an unannotated driver counts only where its net has a load
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unreadable parasitics annotation report"
}
if {$partial > 0} {
    error "$partial drivers are partly annotated by $spef"
}
set lines [split $text \n]
set first [expr {[lsearch -regexp $lines {^Found \d+ unannotated}] + 1}]
set loaded {}
foreach line [lrange $lines $first [expr {$first + $unannotated - 1}]] {
    set name [string map {\\ {}} [string trim $line]]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "unannotated driver [string trim $line] is not in the layout"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        lappend loaded [get_full_name $pin]
    }
}
if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers lack parasitics in $spef, such as [lindex $loaded 0]"
}

# where the layout tool's timer differs from sign-off's
if {[info exists ::env(MARGIN_TIMER_HOOK)] && $::env(MARGIN_TIMER_HOOK) ne ""} {
    source $::env(MARGIN_TIMER_HOOK)
}

# sign-off's settings
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps

set session_name ${level}_${mode}_$corner
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set side [expr {$check eq "hold" ? "min" : "max"}]
set rows [open $out_dir/$session_name.tsv w]

if {$mode eq "func"} {
    path_class design {setup hold}
    engine_classes ""

    # the engine's side of the boundary, against the port budgets
    path_class "engine inputs" {setup hold} -from [objects ports $engine_inputs]
    path_class "engine outputs" {setup hold} -to [objects ports $engine_outputs]
    path_class "engine rst_n" {setup hold} -from [objects ports rst_n]
} else {
    path_class "shift mode" {setup hold}
    path_class "shift chains" {setup hold} -to [objects pins */SI]
    path_class "engine scan inputs" {setup hold} -from [objects ports scan_in*]
    path_class "engine scan outputs" {setup hold} -to [objects ports scan_out*]
}

# where port budgets count from
set reference [at_mean_arrival core_clk]
set at [lsearch -exact $reference -reference_pin]
if {$at < 0} {
    error "port budgets of core_clk have no reference pin"
}
puts $rows [join [list reference $level $mode $corner core_clk [get_full_name [lindex $reference $at+1]]] \t]

puts $rows end
close $rows
puts "margins: $level $mode $corner $check rows written to $out_dir/$session_name.tsv"
