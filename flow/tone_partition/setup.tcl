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

# Sizing and repair in placement, the clock tree and hold repair add about 21% to the scan netlist's cell area by
# the routed layout. In release 1.1, whose placement also buffered while it spread the cells, they added 29%.
set placement_growth 1.21
# Keep release 1.2's outline, on which the top's floorplan and routes rest; the netlist with the macro gates and the
# narrowed bank reads would fit one row more (125.82 um of core height).
set held_core_height 125.55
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

# The global routes take about a quarter of the tracks, with a few gcells over in the first pass and none after,
# while the bank-data, select and store write nets need buffers for their length and fan-out. A density of 0.90
# packs that logic tighter than 0.80 did, with 2,577 slew buffers against 2,876 and 12 ps more setup slack at the
# global route.
set place_density 0.90
# On the release 1.2 netlist a fourth round of sizing mended as many nets as the larger inputs broke upstream. On the
# netlist with the narrowed bank reads it made 524 more drivers larger and left the routed partition 191 cells
# smaller (19,578), with 22 ps of clock skew against 30; a fifth round left 19,675.
set size_rounds 4
# Setup repair of the placement aims this far past zero. In trial it cost no more buffers than an aim of zero,
# and left the routed partition about 40 ps more slack. The aim rose from 40 to 60 ps when the netlist with the
# macro gates came out of synthesis with an address unit path that the routed partition met by 41 ps only.
set setup_margin 60
