# Top supply grid: spine rails and straps, M7 over the slices, M8/M9 mesh fed at the bumps

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid of the spine and channels
# M5 and M6 stop at the slices' obstructions, while M7, M8 and M9 run over the whole die.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 crosses every slice's M6 pins each 5.4 um per rail, with VDD and VSS
# evenly spread, so that no point of a pin is more than 2.7 um from a via
# stack. At 0.416 um the straps take about one M7 track in six.
add_pdn_stripe -grid top -layer M7 -width 0.416 -spacing 2.284 -pitch 5.4 -offset 1.35

# M8 and M9 carry supply only, so they are dense: a 16 um bump pad covers two
# or three straps of its rail. The width stays under the kit's 2 um limit and
# the 1.2 um gap over its 1 um spacing for wide metal.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0

# Vias between M6 and M7 and between M8 and M9 take wider cut pitches than
# pdngen's defaults, whose arrays break the kit's via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 pins join the M7 straps overhead
define_pdn_grid -name slices -macro -cells tdi_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# descriptor SRAMs: their M4 pins join the M5 straps overhead
define_pdn_grid -name srams -macro -cells fakeram7_256x34 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
