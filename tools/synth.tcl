set top $::env(BSE_TOP)
set out $::env(BSE_OUT)
file mkdir $out

# settings come from the Makefile's environment
set_thread_count $::env(BSE_THREADS)

# libraries: slow corner, RVT and LVT of the restricted set, macros last
foreach flavour {RVT LVT} {
    foreach file [lsort [glob $::env(BSE_LIB_DIR)/SS/asap7sc7p5t_*_${flavour}_SS_*.lib]] {
        read_liberty $file
    }
}
foreach file $::env(BSE_MACRO_LIBS) {
    read_liberty $file
}

# flops with Q only have no scan twin, and falling-edge flops have none either
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*}

# registers as written
# every RTL register keeps its own flop, so the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a top without the engine count (the engine level) takes no parameter
set parameters {}
if {[info exists ::env(BSE_ENGINES)] && $::env(BSE_ENGINES) ne ""} {
    set parameters [list -parameter ENGINES=$::env(BSE_ENGINES)]
}
read_rtl -top $top {*}$parameters {*}$::env(BSE_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $::env(BSE_SDC)

# clock gates
# the gates are instantiated in the RTL; some are open for long stretches and must not be swept
set_dont_touch [get_cells {*u_icg}]

synthesize -stages $out/stages

write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
report_wns > $out/synth_wns.rpt
report_tns >> $out/synth_wns.rpt
write_register_record $out/synth_registers.tsv
