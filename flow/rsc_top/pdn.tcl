# Power grid: followpins, M5 and M6 straps in the strip and the channels,
# M7 straps over everything, M8 and M9 for power only with the supply pins
# on M9. The partitions' M6 pins and the SRAMs' M4 rails join from above.

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Vias between wide straps from M6 up need a cut pitch of their own, or
# pdngen packs them closer than the deck's via spacing.
set cut_pitch_low 0.078
set cut_pitch_high 0.114

# standard cells and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The partitions' own 1% of drop holds with M7 straps at most 35 um apart
# over them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 straps may be at most 2 um wide, so the bumps' current spreads
# over many of them: at a pitch of 21.6 um, 30 um of thin M9 between a bump
# and the partitions' terminals cost most of their 18 mV (run 017).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_low
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_low
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_high

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rsc_port -orient R0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $cut_pitch_low

# SRAMs, never turned, so one grid serves both orientations
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram_256x64} \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
