source [file join [file dirname [info script]] setup.tcl]
source $common_flow_dir/spares.tcl

read_db $build_dir/placed.odb

set block [ord::get_db_block]
insert_spares $spare_pitch $spare_row_share [list [[[$block findBTerm core_clk] getNet] getName] \
    [[[$block findBTerm out_clk] getNet] getName]]
global_connect
detailed_placement
check_placement -verbose
save_stage spared
