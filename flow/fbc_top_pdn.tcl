# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails and M5 straps serve the top's own rows. M6 and M7 cross
# the whole die and land on the partitions' M5 pins and, through the M5
# straps, on the SRAMs' M4 stripes. M8 and M9 carry the bump current along
# the die and are the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 pairs stand at least 1 um clear of every SRAM's pin edge (the left
# edge of an R0 bank, the right edge of an MY one). At an offset of 2.676 a
# pair ran 0.36 um beside bank 4's pins, where detailed routing spent most of
# its time and left one M2 spacing violation; with the ten pin edges at
# their places, 1.98 is the offset that clears all of them.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 -offset 1.98
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 4.0
# With the bumps as the only feed, 1.6 um straps at a 20 um pitch dropped
# 4% in the SRAM band, nearly all of it spreading from the bumps through M9
# and M8. M8 is held to 2 um by the kit. At a 10 um pitch 2 um straps still
# dropped 2.14% of VDD at the north-east SRAM, the corner farthest from the
# VDD bumps (build of 6ce1d78); at a 7.2 um pitch each layer has 39% more
# copper, and a 1.6 um gap stays between one net's pair and the next.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# The core M5 straps run over the macros and drop onto their M4 stripes.
# No halo below them, so that the straps cross the band's rows unbroken
# (halos are given left, bottom, right, top).
define_pdn_grid -macro -name sram -voltage_domains CORE -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {0.5 0.0 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

# PARTITIONS
# A partition's supply pins are its M5 straps, reached from the M6 straps.
# The band above the partitions and the strip below them are two microns
# and four microns tall. With a halo of 1.2 there, the core straps left
# their rows joined only through the rails, and the band dropped 14%.
define_pdn_grid -macro -name partition -voltage_domains CORE -cells $::env(PARTITION) \
  -halo {1.2 0.3 1.2 0.3}
add_pdn_connect -grid partition -layers {M5 M6}
