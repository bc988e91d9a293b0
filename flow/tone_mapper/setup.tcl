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
set core_margin 1.08
set edge_space 5.0
set spine_width 48.0
set pair_channel 6.0
set keepout_size 20.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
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
set place_density 0.60
set place_pad 1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}
