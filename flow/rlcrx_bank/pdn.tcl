# Reassembly bank power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and a ring on M4 and M5
# The M5 straps are the bank's supply pins, which the top reaches by
# stacked vias from its mesh. All M5 straps run vertically, so the straps
# over the macro column would stand apart from the rest; the ring's M4
# sides join them at both ends. The grid ends at M5, so none of the upper
# via arrays with tight cut spacing are built here.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offsets {0.084 0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# Join the macros' M4 supply bars to the straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid macros -layers {M4 M5}
