# Power grid
#
# Rails on M1 and M2 follow the rows. Straps run north-south on M5 and east-west on M6,
# 4.32 um apart, over the SRAMs too, whose M4 supply bars join the M5 straps. The M6
# straps are the slice's supply pins, which the top joins from M7.
#
# The 64x28 SRAMs draw about 4.6 mW each on 14.6 x 6 um, so the core straps alone reach
# each through only a few vias, and the static drop at them was 1.3% against the
# slice's 1%. They get M5 straps of their own four times as dense, joined to their M4
# bars and to the M6 straps above them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name small_sram -macro -cells {fakeram7_64x28} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid small_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid small_sram -layers {M4 M5}
add_pdn_connect -grid small_sram -layers {M5 M6}

pdngen
