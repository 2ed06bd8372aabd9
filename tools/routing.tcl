# the layout tool's own commands after detailed routing, under names that the flow scripts use

# repair setup and hold on extracted wires, routing each round again
proc repair_on_extracted_wires {setup_margin hold_margin extraction} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction
}

# mend the router's remaining markers; returns how many are left
proc mend_route {} {
    return [finish_route]
}

# opens, shorts and dangling wires of the routed design; returns their count
proc wiring_fault_count {} {
    return [check_wiring]
}
