source [file join [file dirname [info script]] setup.tcl]
source $common_flow_dir/spares.tcl

read_db $build_dir/placed.odb

insert_spares $spare_pitch $spare_row_share [list [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
global_connect
detailed_placement
check_placement -verbose
save_stage spared
