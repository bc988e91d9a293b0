# Partition settings

set design tone_partition
set corner SS_eol
set mode func

# Kit
set macro_master fakeram_256x64
set macro_name_pattern {buffer\D*(\d).*bank\D*(\d)}
set macro_lefs [list $flow::platform/lef/fakeram_256x64.lef]
set macro_libs [list [file join [flow::setting FLOW_LIB_DIR] fakeram_256x64.lib]]
set tap_master TAPCELL_ASAP7_75t_R
set site asap7sc7p5t

# Floorplan
set target_utilization 0.52

# Repair in placement, the clock tree and hold repair add about 29% to the scan netlist's cell area by the routed
# layout (25% by detailed placement). Without this allowance the 52% outline read 63.9% after detailed placement,
# and with an allowance of 24% the routed partition read 54.0%.
set placement_growth 1.29
set channel_width 12.0
set core_margin 1.08
set macro_halo 1.0
set macro_orients {R0 MY}
set channel_blockage 14.0
set pin_layer M4
set pin_groups {
  store_
  {clk rst_n}
  job_
  point_
  status_
  {scan_ test_mode}
}
set tap_distance 25
set signal_layers M1-M6

# Scan
set scan_domains {clk {0 1 2 3 4 5 6 7}}
set asynchronous_ports {rst_n}
set scan_gate_master AND2x2_ASAP7_75t_R
set scan_port_side west

# Placement
set place_pad 1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# Clock cells
# A clock cell's pin via lands on M5, so its trunk pins stay clear of the M5 straps. Trunk pins of two clock cells
# stay 0.2 um apart, as at the top, so that each pin's window in the route holds an M4 landing.
set strap_layers {M5}
set strap_margin 0.1
set trunk_pin_gap 0.2
# Trunk pins of one net stay a cell of the global route (0.57 um) apart, or the router may join them below the trunks.
set trunk_net_gap 0.6

# Best of a sweep from 0.70 to 0.90 on the 52% outline, whose spread in slack is mostly placement noise
set place_density 0.80
