# Partition power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails, M5 and M6 straps, pins on M6
define_pdn_grid -name partition -voltage_domains Core -pins M6
add_pdn_stripe -grid partition -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -followpins
# Keep the M5 straps inside the core, so that the supply pins stay on M6 alone as the top's grid expects
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35 -extend_to_boundary
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

# Bank macros join the M5 straps from their M4 pins
define_pdn_grid -name banks -voltage_domains Core -macro -cells $macro_master -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Take out the bank vias that stand beside the banks' signal pin column
# A strap that crosses a bank just inside its pin edge puts the via's M4 enclosure 34 nm from a signal pin, below
# M4's 40 nm spacing, and the router does not check the supply's own shapes against macro pins.
flow::clear_macro_pin_vias [list $macro_master] M4 0.05
