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
  flow::repair_limits $test_controls $test_level
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  flow::repair_shift_setup [flow::setting FLOW_SDC] $mode $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  flow::repair_limits $test_controls $test_level
  detailed_placement

  # Move the clock cells that legalization left with a trunk pin near a strap or near another clock cell's trunk pin
  set trunk_pin_gap 0.1
  flow::clear_clock_pins_of_straps {clk hclk} $strap_layers $strap_margin $place_pad {} $trunk_pin_gap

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
  # pin and take the track that the input's stack needs, and the router then lands the stack beside it with a jog
  # below M6. The partition's M5 runs across the rows and meets this only where another trunk passes. Each pin keeps
  # a window of the reach that the trunk layer report allows a pin via (0.139 um on M6), cut back short of the
  # midline to any other trunk pin, and the layers below M6 are closed outside the windows, so no trunk can run
  # there. The halves split the tree by depth, so that a cell's input and output trunks are never routed together
  # and one cannot run through the other's window. The second half is routed with every window open, because the
  # first half's stacks already fill their own. M4 windows are a little wider, because an M4 landing between two
  # crowded pins otherwise has no room for its spacing to the obstruction. The other nets wait as special nets. Their
  # port pins on M4 and M5 lie under the obstructions, so the router reports markers against them that it cannot
  # clear, and these passes show only the markers of the trunks.
  set trunks [concat [flow::trunk_nets clk] [flow::trunk_nets hclk]]
  set trunk_pins [flow::net_pin_boxes $trunks]
  set waiting {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $trunks $net] < 0} {
      $net setSpecial
      lappend waiting $net
    }
  }
  set pin_reach 0.139
  set window_wall 0.02
  set landing_room 0.03
  set halves [flow::trunk_halves {clk hclk}]
  foreach half {0 1} {
    set resting [dict get $halves [expr {1 - $half}]]
    foreach net $resting {
      $net setSpecial
    }
    set pins [expr {$half == 0 ? [flow::net_pin_boxes [dict get $halves 0]] : $trunk_pins}]
    set windows [flow::via_reach_windows $pins $trunk_pins $pin_reach $window_wall]
    set obstructions [flow::obstruct_outside $windows {M2 M3 M5}]
    set windows [flow::via_reach_windows $pins $trunk_pins [expr {$pin_reach + $landing_room}] $window_wall]
    lappend obstructions {*}[flow::obstruct_outside $windows M4]
    puts "route: trunk half $half, [llength [dict get $halves $half]] net(s) in [llength $windows] window(s)"
    set report [file join $flow::stage_dir trunks_$half.rpt]
    flow::detailed_route_markers $report M7
    puts "route: [flow::markers_of_nets $report [dict get $halves $half]] marker(s) on the trunks of half $half"
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    foreach net $resting {
      $net clearSpecial
    }
  }

  # Route the other nets round the trunks, which stay as they are while special
  foreach net $trunks {
    $net setSpecial
  }
  foreach net $waiting {
    $net clearSpecial
  }
  set violations_report [file join $flow::stage_dir violations.rpt]
  set markers [flow::detailed_route_markers $violations_report M7]
  foreach net $trunks {
    $net clearSpecial
  }

  # Check that no trunk pin's stack leaves its reach or joins another pin below M6
  set jogged [flow::jogged_clock_cells {clk hclk} M6 $pin_reach]
  set joined [flow::joined_clock_cells {clk hclk} M6]
  puts "route: [llength $jogged] clock cell(s) with pin vias outside M6 and M7, [llength $joined] joined below M6"
  if {$jogged ne "" || $joined ne ""} {
    flow::fail "trunk pins jog or join below M6 at [lmap inst [concat $jogged $joined] {$inst getName}]"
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
