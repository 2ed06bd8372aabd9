add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid up to M7, whose straps are the engine's supply pins; the top's M8 and M9 straps drop onto them
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
# M5 straps every 2.7 um, because the rows in the channels between the small memories reach only the
# straps that cross them, and at 5.4 um one channel beside count memory 3 dropped 1.39% on VSS
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# the default via array between M6 and M7 breaks the cut spacing rule of V6
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078

# memories: their M4 supply bars take dense M5 straps over the macro alone, since a count memory
# is too narrow to meet more than one core strap of each rail
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default -halo 0
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen

# every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
