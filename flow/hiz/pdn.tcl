source flow/scripts/load.tcl
read_db $build/2_4_scan.odb

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, straps on M5 and M6 between the macros,
# and M7 to M9 over everything. The block pins are the M9 straps. At a 10.8 um
# pitch on M5 and M6 and 21.6 um on M8 and M9, the dense west end of the band
# dropped 4.3%. Halving both pitches brought VDD to 1.4%, since the rails
# then reach a strap within 2.7 um. M8 and M9 lie above the signal layers
# and cost no routing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS's wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's own grid ends in M6 straps, which the M7 straps cross. The halo
# is the SRAMs' 0.54 um for the same reason: with the 2.16 um keep-out as
# the halo, the first row above tile 0 dropped 2.9% on VSS.
define_pdn_grid -name tile -macro -cells hiz_tile -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The banks and register files have their rails on M4. Straps of their own on
# M5 cross them, since a register file is narrower than the core grid's pitch.
# The core grid's straps stop at the halo. With the placement keep-out of
# 2.16 um as the halo, the last row under each bank was left without a strap
# over the bank's width and dropped 2.5% on VSS, and with 0.54 um it drops 1.5%.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeregfile_64x64} -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_5_pdn.odb
