add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# strip grid as bse's from the M1 rails to M7, and M8 and M9 across the whole core, whose M9 shapes
# are the block's supply pins. M8 and M9 stand at a quarter of bse's pitch, because they carry the
# engines' 87 mW each: the drop read at an engine's centre was 6.1% at 21.6 um, 2.2% at 10.8 um
# and 1.5% at 5.4 um.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
# The drop analysis draws each engine's current from its M7 pins at the engine's mid-height, and
# the M7 run from there to the nearest M8 strap of the rail carried most of the top's drop (8.8 of
# 12.3 mV on VDD). So M8 is as wide as its 1.0 um spacing allows, and the mid-height falls between
# a VSS strap and the VDD strap above it. The pattern starts with a VSS strap centred at the core's
# bottom edge plus the offset.
set m8_width 1.7
set m8_spacing 1.0
set m8_pitch 5.4
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
set engine_box [[lindex $engine_insts 0] getBBox]
set engine_middle [expr {([microns [$engine_box yMin]] + [microns [$engine_box yMax]]) / 2}]
set vss_centre [expr {$engine_middle - ($m8_width + $m8_spacing) / 2}]
set m8_offset [expr {fmod($vss_centre - $core_bottom, $m8_pitch)}]
puts [format "grid: engine mid-height %.3f um, M8 offset %.3f um" $engine_middle $m8_offset]
add_pdn_stripe -grid core_grid -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core_grid -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# the default via arrays from M6 upwards break the cut spacing rules of V6 to V8
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# engines: their M7 supply pins take the M8 straps that cross them
define_pdn_grid -name engine_grid -voltage_domains CORE -macro -cells $engine_master -halo 0
add_pdn_connect -grid engine_grid -layers {M7 M8} -cut_pitch 0.078

pdngen

# every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
