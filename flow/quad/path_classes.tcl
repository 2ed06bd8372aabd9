set level $::env(MARGIN_LEVEL)
set mode $::env(MARGIN_MODE)
set corner $::env(MARGIN_CORNER)
set out_dir $::env(MARGIN_DIR)
set parasitics $::env(MARGIN_PARASITICS)
file mkdir $out_dir
set sdc constraints/quad_$mode.sdc
if {$level ni {top flat}} {
    error "level $level is neither top nor flat"
}

set engine_classes_only 1
source [file join [file dirname [file dirname [file normalize [info script]]]] engine path_classes.tcl]

proc need {files} {
    foreach file $files {
        if {![file readable $file]} {
            error "missing input: $file"
        }
    }
}

# top: the routed layout that sign-off extracted, with the engine as its Liberty model of the corner
if {$level eq "top"} {
    set lib_corners [list $corner]
    source [file join [file dirname [file normalize [info script]]] setup.tcl]
    set design [file join [file dirname $parasitics] layout final.def]
    set spef $parasitics/$corner.spef
    need [list $design $spef $sdc]
    read_def $design
    read_spef $spef
    set spefs [list $spef]
}

# flat: both levels' netlists as sign-off wrote them, the engine's parasitics once per instance
if {$level eq "flat"} {
    set engine_out $::env(MARGIN_ENGINE_OUT)
    set spef $parasitics/$corner.spef
    set engine_spef $engine_out/parasitics/$corner.spef
    need [list $engine_out/layout/final.v $::env(MARGIN_TOP_NETLIST) $spef $engine_spef $sdc]
    foreach file [lsort [glob $::env(MARGIN_LIB_DIR)/$corner/*.lib]] {
        read_liberty $file
    }
    foreach file $::env(MARGIN_MACRO_LIBS) {
        read_liberty $file
    }
    read_verilog $engine_out/layout/final.v
    read_verilog $::env(MARGIN_TOP_NETLIST)
    link_design bse_quad
    read_spef $spef
    foreach engine [get_cells -filter "ref_name == bse_engine" *] {
        read_spef -path [get_full_name $engine] $engine_spef
    }
    set spefs [list $spef $engine_spef]
}

set engines [get_cells -filter "ref_name == bse_engine" *]
if {[llength $engines] != 4} {
    error "[llength $engines] engine instances at $level, 4 expected"
}

# an unannotated driver counts only where its net has a load
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unreadable parasitics annotation report"
}
if {$partial > 0} {
    error "$partial drivers are partly annotated by $spefs"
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
        error "unannotated driver [string trim $line] is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        lappend loaded [get_full_name $pin]
    }
}
if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers lack parasitics in $spefs, such as [lindex $loaded 0]"
}

# where the layout tool's timer differs from sign-off's
if {$level eq "top" && [info exists ::env(MARGIN_TIMER_HOOK)] && $::env(MARGIN_TIMER_HOOK) ne ""} {
    source $::env(MARGIN_TIMER_HOOK)
}

# sign-off's settings; port budgets follow the mean arrival of the propagated clock, so the SDC is
# read after the parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$level eq "flat"} {
    # the memories have one Liberty view for every corner, so they take the wider derate, as in the engine
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps

set session_name ${level}_${mode}_$corner
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set side [expr {$check eq "hold" ? "min" : "max"}]
set rows [open $out_dir/$session_name.tsv w]

# engine pins: endpoints of the model at the top, passed through when flat
proc engine_pins {names} {
    set found {}
    foreach name $names {
        lappend found g_engine*.u_engine/$name
    }
    objects pins $found
}
proc into_engines {names} {
    global level
    expr {$level eq "top" ? [list -to [engine_pins $names]] : [list -through [engine_pins $names]]}
}

# the top's own edge-triggered registers, none inside an engine
# the timer takes each engine's model for a register at the top, so the models are left out by name and
# their pins stay with the engine pin classes, as they do flat
set engine_names {}
foreach engine $engines {
    lappend engine_names [get_full_name $engine]
}
set top_registers {}
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {[string first / $name] < 0 && $name ni $engine_names} {
        lappend top_registers $cell
    }
}
set top_register_inputs {}
foreach pin [all_registers -edge_triggered -data_pins] {
    set path [split [get_full_name $pin] /]
    if {[llength $path] == 2 && [lindex $path 0] ni $engine_names} {
        lappend top_register_inputs $pin
    }
}
if {![llength $top_registers] || ![llength $top_register_inputs]} {
    error "no register of the top found"
}

set lockups [objects cells scan_lockup_*]
set lockup_inputs [objects pins scan_lockup_*/D]

if {$mode eq "func"} {
    path_class design {setup hold}

    # stream ports
    path_class "s_axis inputs" {setup hold} -from [objects ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser}]
    path_class "s_axis_tready" {setup hold} -to [objects ports s_axis_tready]
    path_class "m_axis outputs" {setup hold} -to [objects ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
    path_class "m_axis_tready" {setup hold} -from [objects ports m_axis_tready]

    # dispatcher, slices and arbiter
    path_class "dispatcher to slices" {setup hold} \
        -from [objects cells u_dispatch.*] -to [objects pins {g_engine*.u_start_slice.*/D g_engine*.u_byte_slice.*/D}]
    path_class "engine inputs" {setup hold} {*}[into_engines $engine_inputs]
    path_class "engine outputs" {setup hold} -through [engine_pins $engine_outputs]
    path_class "engine rst_n" {setup hold} {*}[into_engines rst_n]
    path_class "out slices to arbiter" {setup hold} \
        -from [objects cells g_engine*.u_out_slice.*] -to [objects pins u_arbiter.*/D]
    path_class "arbiter to fifo" {setup hold} -from [objects cells u_arbiter.*] -to [objects pins u_fifo.*/D]
    # the head register feeds the status word, and the read pointer order_head only picks its next entry
    path_class "order head to status word" {setup hold} \
        -from [objects cells {u_dispatch.head_entry* u_dispatch.head_valid*}] \
        -to [objects pins {u_arbiter.main_word*/D u_arbiter.skid_word*/D}]
    path_class "top registers" {setup hold} -from $top_registers -to $top_register_inputs
    path_class "reset release" {setup hold} \
        -from [objects cells {u_core_reset_sync.* u_core_reset_stage.* u_out_reset_sync.* u_out_reset_stage.*}]

    # scan lockup latches, which borrow
    path_class "lockup latch inputs" {setup hold} -to $lockup_inputs
    path_class "lockup latch outputs" {setup hold} -from $lockups

    # out_clk domain and crossings, against the SDC's bounds; their hold is false by constraint
    path_class "out_clk registers" {setup hold} -from [get_clocks out_clk] -to [get_clocks out_clk]
    path_class "crossing reset inputs" setup -from [objects ports {core_rst_n out_rst_n}]
    path_class "crossing fifo to out_clk" setup -from [get_clocks core_clk] -to [objects pins u_fifo*sync_ff_first*/D]
    path_class "crossing fifo to core_clk" setup -from [get_clocks out_clk] -to [objects pins u_fifo*sync_ff_first*/D]
    path_class "crossing fifo words" setup -from [objects cells u_fifo*storage*] -to [get_clocks out_clk]
    path_class "crossing scan lockup" setup -from [objects cells scan_lockup_out_*] -to [get_clocks out_clk]

    if {$level eq "flat"} {
        engine_classes g_engine*.u_engine/
    }
} else {
    path_class "shift mode" {setup hold}
    set scan_inputs [get_pins -quiet -hierarchical */SI]
    if {![llength $scan_inputs]} {
        error "no scan inputs found"
    }
    path_class "shift chains" {setup hold} -to $scan_inputs
    path_class "engine scan inputs" {setup hold} {*}[into_engines {scan_in[*]}]
    path_class "engine scan outputs" {setup hold} -through [engine_pins {scan_out[*]}]
    path_class "lockup latch inputs" {setup hold} -to $lockup_inputs
    path_class "lockup latch outputs" {setup hold} -from $lockups
}

# where port budgets count from, as the SDC chose when it was read
foreach clock {core_clk out_clk} {
    set reference [at_mean_arrival $clock]
    set at [lsearch -exact $reference -reference_pin]
    if {$at < 0} {
        error "port budgets of $clock have no reference pin"
    }
    puts $rows [join [list reference $level $mode $corner $clock [get_full_name [lindex $reference $at+1]]] \t]
}

puts $rows end
close $rows
puts "margins: $level $mode $corner $check rows written to $out_dir/$session_name.tsv"
