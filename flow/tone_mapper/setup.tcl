# Top settings

set design tone_mapper
set corner SS_eol
set mode func

# Kit and partition views
set partition_master tone_partition
set partition_views [flow::setting FLOW_PARTITION]
set table_master fakeram7_256x32
set user_table_master fakeram7_64x28
set macro_lefs [list \
  [file join $partition_views tone_partition.lef] \
  $flow::platform/lef/fakeram7_256x32.lef \
  $flow::platform/lef/fakeram7_64x28.lef]
set macro_libs [list \
  [file join $partition_views tone_partition_$corner.lib] \
  [file join [flow::setting FLOW_LIB_DIR] fakeram7_256x32.lib] \
  [file join [flow::setting FLOW_LIB_DIR] fakeram7_64x28.lib]]
set tap_master TAPCELL_ASAP7_75t_R
set site asap7sc7p5t

# Floorplan
# The spine is 10 um narrower than planned. Beside the partitions of 127.7 um, 38 um and 40 um routed globally without
# overflow, and 36 um left one gcell over capacity beside the north-west RU table, where the spine's M3 tracks are
# two thirds used. The pair channel is 2 um taller, so that the user table stands in it with its halo.
set core_margin 1.08
set edge_space 5.0
set spine_width [flow::setting FLOW_SPINE_WIDTH 38.0]
set pair_channel 8.0
set user_fanout 1.5
set pin_clearance 2.0
set keepout_size 20.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set keepout_rail_gap 0.5
set lane_reach 14.0
set macro_halo 1.0
set macro_orients {R0 MY}
set tap_distance 25
set signal_layers M1-M7

# Scan
set scan_domains {clk {32 33 34} hclk {35}}
set asynchronous_ports {rst_n hresetn}
set scan_gate_master AND2x2_ASAP7_75t_R
set scan_port_side north

# Placement
# At 0.55 the sized placement left 3 or 4 cells of the first global route over capacity at the table faces, and at
# 0.65 the spine's M3 overflowed north of the tables. At 0.60 the wires are shorter and neither route overflowed.
set place_density 0.60
set place_pad 1
set size_rounds 3
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# Clock tree and routing
set route_layers M2-M7
set clock_trunk_layers M6-M7
# The ECO repairs on extracted wires, so its hold margin covers only the difference to the sign-off extraction.
# The layer adjustments are low because the router finishes the spine with no violation on these tracks, while the
# stock 0.25 left one or two gcells of the global route over at the parser's wide multiplexers.
set hold_margin 10
set eco_hold_margin 3
# The ECO repairs setup up to the flat check's margin, so that no layout change costs the design its +65 ps.
set eco_setup_margin 70
set setup_margin 0
set route_adjustments {M2-M4 0.15 M5-M7 0.1}
set route_iterations 100
# A clock cell's pin via rises through M5 and lands on M6, so its trunk pins must stay clear of the straps on both.
# Trunk pins of two clock cells stay 0.2 um apart, so that the route's window about each pin, which ends halfway to
# the next, holds an M4 landing of the layer's minimum area (0.083 um) and its spacing to the window's edge.
set strap_layers {M5 M6}
set strap_margin 0.1
set trunk_pin_gap 0.2
# Trunk pins of one net stay a cell of the global route (0.57 um) apart, or the router may join them below the trunks.
set trunk_net_gap 0.6

# Supply and bumps
set supply_volts 0.63
set bump_size 16.0
set bump_row_pitch 21.6
set bump_feed_offsets {-6.0 -2.0 2.0 6.0}
set bump_point_size 1.0
