# dac_backend power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the north band, with the supply pins on M9
# The M5 and M6 straps stop at the partitions, whose own grid fills M1 to M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

# M7 straps over the whole die, a pair every 10.8 um
# M6 and M8 both run east to west, so M8 reaches the partitions' M6 pins and the band's M6 straps
# only through M7. The pair takes about 11% of the M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# M8 and M9 mesh, a pair every 7.2 um
# The chip feeds the block through bumps about 43 um apart, and with a pair every 21.6 um the spread
# from each bump through M9 and M8 doubled the drop in the north band. Both layers carry nothing else.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 2.0

# vias
# pdngen's default via arrays between M6 and M7 stand closer than V6 spacing allows, and those between
# M8 and M9 break the wire rules, so both get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps
# The band's M5 and M6 straps stop 1.08 um short of each partition, so that the routes into its north
# pins can step aside where a strap stands right above a pin. Ending at the partition's edge, they left
# shorts against its closed M6 there.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dac_channel} -halo 1.08
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs: an M5 grid crosses their M4 supply pins and meets the band's M6 straps
# Each register file draws its current through thin M4 pins, and its drop led the die, so the grid
# over the SRAMs is four times as dense in metal as the band's own M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.096 -pitch 1.08 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
