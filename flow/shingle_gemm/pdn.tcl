add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops drop analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cell rows and straps over the top region and corridors
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M2 to M5 via stacks of every second pair are taken out in the corridors (corridor_vias.tcl).
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole die, crossing the tiles' M6 supply pins
# The fourth pass read 2.78% on VDD at FIFO macro 0 with M7 and M8 at 10.8 um, most of it in the
# sideways spread on M6 and M8 from the pad columns. Both at 5.4 um halve that path.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# M8 and M9 mesh
# M9 carries one strap of each rail every 30 um, so a pad of either rail at 30 um pitch lands on its own
# strap. The first VDD strap stands 4.5 um from the west edge, over the weight FIFO macros, and the
# VSS straps 15 um east of each.
set pad_pitch 30.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$pad_pitch / 2 - 1.6}] -pitch $pad_pitch \
  -starts_with POWER -offset 4.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias wider apart than pdngen's default keep the deck's cut spacing on V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, joined at their M6 supply pins
define_pdn_grid -name tile -voltage_domains CORE -macro -cells gemm_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# weight fifo, supply pins on M4
# The third pass read its worst drop, 2.99% on VDD, at the pins of FIFO macro 0 with M5 straps of
# 0.12 um at 2.16 um. The tile's grid for the same register file (0.216 um straps at 1.35 um) read
# 0.39% at its memories, so the FIFO takes the tile's straps.
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid fifo -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3
# one row of V4 cuts, as in the tile, so that flow/common/via_enclosure.tcl can trim the via's M4
add_pdn_connect -grid fifo -layers {M4 M5} -max_rows 1
add_pdn_connect -grid fifo -layers {M5 M6}
