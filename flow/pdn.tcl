source flow/setup.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and an M7/M8/M9 mesh that carries
# the supply from the M9 pins. The widths and pitches follow the drop budget
# in the specification (2% a rail). M7 straps repeat every 36th of the die
# width, so that they line up the same way over every table column and a pair
# stands just outside each reserved band; the band obstructions cut the rest.
set die_width [expr {[[$block getDieArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set m7_pitch [expr {$die_width / 36.0}]
set m7_offset [expr {$m7_pitch - $core_x0 + 0.3}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# Cut pitches keep the via arrays above M5 at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The macros bring their supply on M4 bars every 0.768 um. M5 straps of
# 0.216 um cross them every 1.44 um and join the core grid's M6 straps, which
# carry a table's 5.7 mA sideways to the M7 pair over it.
define_pdn_grid -name macros -macro -cells {fakeram7_128x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.44 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
