# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and straps up to M7 for the spine, M8 and M9 mesh for the bumps
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0
# M8 and M9 carry the current of all four partitions from the bumps. M9 takes the widest straps that the rules allow,
# at twice the bumps' density. M8 runs narrower at the M7 pitch, so that a strap of each net crosses every block in
# the pair channel, because at 10.8 um the user table stood between two rows and drew its current through up to 6 um
# of M7, which gave the top's worst drop.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions take their supply from M7 onto their M6 pins
define_pdn_grid -name partitions -voltage_domains Core -macro -cells $partition_master -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Tables join the M5 straps from their M4 pins, and M6 straps of their own carry the current up to M7
# The straps stand at twice the top's M6 pitch and no closer. Over a table M6 is the only layer across it, and the
# north-west table stands in front of a partition's port band: at 1.35 um these straps left 1 to 7 tracks in a
# global-route cell over the tables, where every overflow of the top's global route lay.
define_pdn_grid -name tables -voltage_domains Core -macro -cells $table_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tables -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch {0.078 0.078}

# Denser stack over the user table
# Its current enters through thin M4 pin rows, and only two M7 straps of each net cross its 14.6 um. M5 at 0.54 um
# puts a via on each pin row every 0.54 um, and its own M7 straps at 1.8 um take the current straight up to the M8
# straps over it.
define_pdn_grid -name user_table -voltage_domains Core -macro -cells $user_table_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid user_table -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid user_table -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid user_table -layer M7 -width 0.544 -spacing 0.192 -pitch 1.8 -offset 0.3
add_pdn_connect -grid user_table -layers {M4 M5}
add_pdn_connect -grid user_table -layers {M5 M6}
add_pdn_connect -grid user_table -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid user_table -layers {M7 M8}

pdngen

# Take out the table vias that stand beside the tables' signal pin column, as in the partition
flow::clear_macro_pin_vias [list $table_master $user_table_master] M4 0.05
