# Top routing

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join [file dirname [info script]] setup.tcl]
set step [flow::setting FLOW_STEP]
flow::begin_stage $step

# Load the previous stage with the setup and hold corners and the partition views
set timing_corners {SS_eol FF_eol}
define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  foreach lib [flow::liberty_files $timing_corner [lrange $macro_libs 1 end]] {
    read_liberty -corner $timing_corner $lib
  }
  read_liberty -corner $timing_corner [file join $partition_views tone_partition_$timing_corner.lib]
}
flow::read_kit $macro_lefs
flow::load [dict get {global_route cts route global_route} $step]
set ::clock_tree_built 1
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
set_propagated_clock [all_clocks]
flow::set_rc
set_dont_use $dont_use

# Route signals on M2 to M7 and the clock trunks on M6 and M7
# M1 carries only the cells' own pins and the rails, as in the partition.
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Hold the nets into the clock gates to the trunk layers as well
set trunk_nets [concat [flow::trunk_nets clk] [flow::trunk_nets hclk]]
flow::hook clock_trunks

set block [ord::get_db_block]
set test_controls [get_ports {scan_en test_mode}]
set test_level [expr {$mode eq "shift"}]
set congestion_report [file join $flow::stage_dir congestion.rpt]
set guide_file [file join $flow::stage_dir route.guide]

if {$step eq "global_route"} {
  # Route globally, accepting overflow so that its place can be reported
  set first_overflow [flow::global_route_overflow $congestion_report $route_iterations]
  estimate_parasitics -global_routing
  flow::report_timing_summary
  file rename -force [file join $flow::stage_dir timing.rpt] [file join $flow::stage_dir timing_first.rpt]
  puts "route: first global route left $first_overflow gcell(s) over capacity"

  # Repair limits and hold on the global routes, and setup only where it misses
  flow::hold_clock_cells {clk hclk} LOCKED
  flow::repair_limits $test_controls $test_level
  # Size only where the global routes miss, and leave the margin to the ECO stage: on the views of release 1.5 the
  # buffering repair took the top from 27,880 to 29,010 cells for a miss of 9.7 ps.
  if {[sta::worst_slack_cmd max] < 0} {
    if {![flow::hook sizing_repair]} {
      repair_timing -setup -skip_buffering
    }
  }
  flow::repair_shift_setup [flow::setting FLOW_SDC] $mode $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  flow::repair_limits $test_controls $test_level
  detailed_placement

  # Check that the locked clock cells kept their sites
  flow::check_clock_pins {clk hclk} $strap_layers $strap_margin $trunk_pin_gap $trunk_net_gap
  flow::hold_clock_cells {clk hclk} PLACED

  # Route the repaired placement afresh, which takes a second and leaves no detours of an update behind
  set overflow [flow::global_route_overflow $congestion_report $route_iterations]
  estimate_parasitics -global_routing
  write_guides $guide_file

  # Find the spine and the strips beside the keep-out from the placed partitions and the obstruction
  set die [$block getDieArea]
  set spine_west [[[$block findInst u_partition0] getBBox] xMax]
  set spine_east [[[$block findInst u_partition1] getBBox] xMin]
  set keepout ""
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      set keepout [$obstruction getBBox]
    }
  }
  if {$keepout eq ""} {
    error "route: no keep-out obstruction on M7"
  }
  set reach [expr {round($lane_reach * [flow::dbu])}]
  set strip_top [expr {[$keepout yMax] + $reach}]
  set regions [dict create \
    spine [list $spine_west [$die yMin] $spine_east [$die yMax]] \
    west_strip [list [expr {[$keepout xMin] - $reach}] [$die yMin] [$keepout xMin] $strip_top] \
    east_strip [list [$keepout xMax] [$die yMin] [expr {[$keepout xMax] + $reach}] $strip_top]]
  set demand_report [file join $flow::stage_dir region_demand.rpt]
  set stream [open $demand_report w]
  puts $stream [format "%-11s %-6s %12s %10s" region layer guide_um track_pct]
  foreach row [lsort -index 0 [lsort -index 1 [flow::guide_demand $guide_file $regions]]] {
    puts $stream [format "%-11s %-6s %12.1f %10.1f" {*}$row]
  }
  close $stream
  puts "route: guide demand by region in $demand_report"

  # Check that the supply mesh reaches M8 and M9
  set mesh_layers {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict incr mesh_layers "$net [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    foreach layer {M8 M9} {
      if {![dict exists $mesh_layers "$net $layer"]} {
        flow::fail "$net has no strap on $layer"
      }
    }
  }

  # Report and check the global routes
  flow::check_supplies
  flow::check_macros $macro_orients
  report_design_area
  flow::report_timing_summary
  flow::write_metric overflow_gcells $overflow
  file delete -force [file join $flow::stage_dir skew.rpt]
  foreach timing_corner $timing_corners {
    report_clock_skew -scenes $timing_corner -include_internal_latency -digits 1 \
      >> [file join $flow::stage_dir skew.rpt]
  }
  if {$overflow > 0} {
    flow::fail "$overflow gcell(s) over capacity after repair, listed in $congestion_report"
  } else {
    puts "route: no gcell over capacity"
  }
  flow::stop_on_problems "global routing"
  flow::save
} else {
  # Take the guides of the global route stage, since a fresh global route in a new session differs from it
  read_guides [file join [flow::setting FLOW_BUILD] global_route route.guide]

  # Fill the rows before detailed routing, so the router sees the decap cells' metal
  filler_placement [flow::filler_masters]
  global_connect
  check_placement -verbose

  # Route the clock trunks first, one half of the tree at a time, with M2 to M5 closed outside each pin's via reach
  # The top's lowest trunk layer, M6, runs along the rows, so a clock cell's own output trunk can pass over its input
  # pin. The windows keep the reach that the trunk layer report allows a pin via (0.139 um on M6), and M4's are wider
  # by 0.03 um.
  set pin_reach 0.139
  set markers [flow::route_trunks_first {clk hclk} {M2 M3 M4 M5} M7 $pin_reach M4 0.03]

  # Check that no trunk pin's stack leaves its reach or joins another pin below M6
  set jogged [flow::jogged_clock_cells {clk hclk} M6 $pin_reach]
  set joined [flow::joined_clock_cells {clk hclk} M6]
  puts "route: [llength $jogged] clock cell(s) with pin vias outside M6 and M7, [llength $joined] joined below M6"
  if {$jogged ne "" || $joined ne ""} {
    flow::fail "trunk pins jog or join below M6 at [lmap inst [concat $jogged $joined] {$inst getName}]"
  }
  # Leave the last markers to the ECO stage, which routes their nets again
  # One minimum-area marker on a pin via's M4 landing stopped a trial top here, while the ECO stage routes such a net
  # again on the finished routes.
  set marker_limit 10
  if {$markers > $marker_limit} {
    flow::fail "the router left $markers violation(s)"
  } elseif {$markers > 0} {
    puts "route: $markers violation(s) on [join [flow::violation_nets [file join $flow::stage_dir violations.rpt]] {, }], routed again by the ECO stage"
  }

  # Check and save, then time the drawn wires, since extraction drops the router's patches
  flow::check_supplies
  flow::check_macros $macro_orients
  report_design_area
  report_wire_length -summary -detailed_route
  set antennas [check_antennas -report_file [file join $flow::stage_dir antenna.rpt]]
  flow::save
  set spef [file join $flow::stage_dir routed.spef]
  extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  flow::report_timing_summary
  flow::write_metric router_violations $markers
  flow::write_metric antenna_violations $antennas
  flow::write_metric clock_cells_jogged [llength $jogged]
  flow::write_metric clock_cells_joined [llength $joined]
  flow::stop_on_problems routing
}
