add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the lower mesh, as in the platform grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5

# upper mesh, over lanes and spine alike
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $::env(PDN_M7_PITCH) -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $::env(PDN_M8_M9_WIDTH) -pitch $::env(PDN_M8_M9_PITCH) -offset 2.7
add_pdn_stripe -grid top -layer M9 -width $::env(PDN_M8_M9_WIDTH) -pitch $::env(PDN_M8_M9_PITCH) -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# wider cut pitches than pdngen picks, for the via spacing rules above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lane supply pins on M6, under the M7 straps
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -macro -name lanes -cells $::env(LANE_MASTER) -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAM rails on M4, crossed by M5 straps that keep 1 um off the pin edge. The core straps
# come right up to the SRAM, or the rails of the rows beside it reach no strap.
define_pdn_grid -macro -name srams -cells $::env(SRAM_MASTER) -voltage_domains CORE -halo 0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
