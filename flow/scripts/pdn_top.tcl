# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 and M6 straps between the macros, sparse M7 straps,
# and an M8 and M9 mesh under the bumps; the M9 straps are the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 offset puts one strap of each rail wholly inside the row strip under
# the slices, where the PHY ports' output buffers stand. At an offset of
# 0.513 um only VSS fitted there, VDD came within the slices' halo, and the
# strip's VDD drop reached 2.0% to 4.4% (run 050).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.213
# M7 is at its widest width (the layer's width table ends at 0.544 um), so
# the straps stand at a 5.4 um pitch. M8 and M9 straps are 1.8 um wide,
# below the 2 um maximum width and the 1.805 um width that asks for two cuts,
# at a 12.5 um pitch, so that a bump's pad lies over a strap of its rail
# wherever it sits (run 026: the straps of 1.6 um at a 25 um pitch and
# 10.8 um of M7 gave 3.86% of drop).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 2.2 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 2.2 -pitch 12.5 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias above M6 at a wider cut pitch, because the default arrays break the
# via spacing rules of V6 and V8
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: the M7 straps land on their M6 supply pins. A halo of 0.2 um
# stops the core's M6 straps short of the slices, because a strap piece that
# ended under a slice's corner broke the M6 spacing to it.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells usb4_tx_slice -halo {0.2 0.2 0.2 0.2}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: the M5 straps cross their M4 supply pins. The halo follows the
# rows' keep-out, which is narrower above and below a macro than beside it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
