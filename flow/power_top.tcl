# Top power grid

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

# Join every cell's and block's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps in the top's own rows, M7 straps across the die, M8 and M9 carrying power
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0

# Keep M8 and M9 straps of the two nets 1.0 um apart, the spacing that the LEF asks of wires over 1 um wide.
# A pair every 10.8 um, as on M7, keeps the static drop near 1% of the supply, where a pair every 21.6 um
# came to 1.9% at the SRAM column.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 cuts to the deck's 45 nm and the V8 cuts for the GDS rules, which the default arrays break
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins to the M7 straps above them
define_pdn_grid -name partitions -macro -cells brubru_lane -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Cross each SRAM's M4 supply pins with M5 stripes, joined to the M6 straps
define_pdn_grid -name rams -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0.5 0 0.5 0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage power
