# Power grid of the top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the top's own cells in the strip, the column and the
# north rows, M7 straps over every slice, and the M8 and M9 mesh that the
# chip feeds. M9 is the top's supply pin layer.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
# The chip feeds M9 through 16 um connections 50 um apart on each rail. M8
# and M9 straps stay at the deck's maximum width of 2 um, so M9 goes on a
# close pitch: any connection then covers two straps of its net.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Via arrays above M6 are spread to the deck's spacing, which pdngen's own
# pitch breaks (V6 between M6 and M7, and the M8 to M9 cuts).
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: the M7 straps land on their M6 supply pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells oam_slice \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
