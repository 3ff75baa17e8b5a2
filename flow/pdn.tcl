# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from the M9 block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $strap_m5 0] -pitch [lindex $strap_m5 1] -offset 1.0
add_pdn_stripe -grid core -layer M6 -width [lindex $strap_m6 0] -pitch [lindex $strap_m6 1] -offset 2.0
add_pdn_stripe -grid core -layer M7 -width [lindex $strap_m7 0] -pitch [lindex $strap_m7 1] -offset 3.0
add_pdn_stripe -grid core -layer M8 -width [lindex $strap_m8 0] -pitch [lindex $strap_m8 1] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width [lindex $strap_m9 0] -pitch [lindex $strap_m9 1] -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grid
# Dense M5 straps cross the macros' M4 supply bars and join the core grid's sparse M6 straps.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width [lindex $macro_strap_m5 0] -pitch [lindex $macro_strap_m5 1] -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
