source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

read_db $::env(OUT_DIR)/scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. Vertical M5 straps cross the whole block, macros included, and are the
# block's supply pins, which the top's M8 straps drop onto. At a 5.4 um pitch each macro is crossed by
# three straps of each net, and the straps take under 8% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.264 -pitch 5.4 -offset 2.16 -extend_to_boundary

# Via arrays get a fixed cut pitch, because pdngen's default arrays have broken the kit's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -cut_pitch {0.096 0.096}

# MACRO GRID
# The SRAMs' supply pins are horizontal M4 bars, reached from the M5 straps that pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5} -cut_pitch {0.096 0.096}

pdngen

# CHECKS
check_supply_pins pdn
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/pdn.odb
write_def $::env(OUT_DIR)/pdn.def
