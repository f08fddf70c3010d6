# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Signals keep M1 to M7, so the grid has only its followpins below M8 and the block's supply pins
# stand on M9. The followpins reach the M9 straps through via stacks, two cuts wide so that they
# cost few M3 to M7 tracks, at a cut pitch of 0.114 um that keeps V6 and V8 at their spacing.
# Horizontal M8 straps would cover the rails of the other net and cut their stacks, so M8 carries
# the ring's horizontal sides, which tie the straps together at both ends.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths {1.6 1.6} -spacings {1.0 1.0} -core_offsets {1.5 1.5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -pitch 5.4 -offset 1.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Each SRAM's M4 supply stripes reach the M9 straps above it through via stacks.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
