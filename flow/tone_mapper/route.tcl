# Top routing

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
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

# Route globally and count the gcells left over capacity
# The router keeps the markers of an earlier route when a later one leaves none, so they are cleared first.
proc route_and_count {report} {
  set block [ord::get_db_block]
  set old [$block findMarkerCategory "Global route"]
  if {$old ne "NULL"} {
    odb::dbMarkerCategory_destroy $old
  }
  file delete -force $report
  global_route -congestion_report_file $report -allow_congestion -congestion_iterations $::route_iterations -verbose
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    return [$category getMarkerCount]
  }

  # Count the report's entries where the markers are kept under another name
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# Repair setup in the shift mode too, then go back to the functional mode
# In shift, test_mode takes rst_n past the synchronizers straight to every register within its 1 ns bound, a path
# that the functional mode does not time. Reading the other mode's constraints over the first replaces every one.
# The repair there may not size down or change thresholds, because with the slow shift clock it would otherwise
# make cells slower everywhere for area and leave the functional mode short.
proc repair_shift_setup {} {
  flow::read_sdc_checked [flow::setting FLOW_SDC] shift
  repair_timing -setup -setup_margin $::setup_margin -skip_size_down -skip_vt_swap
  flow::read_sdc_checked [flow::setting FLOW_SDC] $::mode
}

if {$step eq "global_route"} {
  # Route globally, accepting overflow so that its place can be reported
  set first_overflow [route_and_count $congestion_report]
  estimate_parasitics -global_routing
  flow::report_timing_summary
  file rename -force [file join $flow::stage_dir timing.rpt] [file join $flow::stage_dir timing_first.rpt]
  puts "route: first global route left $first_overflow gcell(s) over capacity"

  # Repair limits and hold on the global routes, and setup only where it misses
  flow::repair_limits $test_controls $test_level
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_shift_setup
  repair_timing -hold -hold_margin $hold_margin
  flow::repair_limits $test_controls $test_level
  detailed_placement

  # Route the repaired placement afresh, which takes a second and leaves no detours of an update behind
  set overflow [route_and_count $congestion_report]
  estimate_parasitics -global_routing
  write_guides $guide_file

  # Sum the guides of each layer inside a region as a share of the region's tracks
  proc region_demand {guide_file regions} {
    set tech [ord::get_db_tech]
    set dbu [flow::dbu]
    set lengths {}
    set stream [open $guide_file]
    while {[gets $stream line] >= 0} {
      if {[llength $line] != 5} {
        continue
      }
      lassign $line x1 y1 x2 y2 layer
      dict for {region box} $regions {
        lassign $box rx1 ry1 rx2 ry2
        set dx [expr {min($x2, $rx2) - max($x1, $rx1)}]
        set dy [expr {min($y2, $ry2) - max($y1, $ry1)}]
        if {$dx <= 0 || $dy <= 0} {
          continue
        }
        set direction [[$tech findLayer $layer] getDirection]
        dict incr lengths "$region $layer" [expr {$direction eq "HORIZONTAL" ? $dx : $dy}]
      }
    }
    close $stream
    set rows {}
    dict for {key length} $lengths {
      lassign $key region layer
      lassign [dict get $regions $region] rx1 ry1 rx2 ry2
      set tech_layer [$tech findLayer $layer]
      set pitch [$tech_layer getPitch]
      set across [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? $ry2 - $ry1 : $rx2 - $rx1}]
      set along [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? $rx2 - $rx1 : $ry2 - $ry1}]
      set tracks [expr {double($across) / $pitch}]
      lappend rows [list $region $layer [expr {double($length) / $dbu}] [expr {100.0 * $length / ($tracks * $along)}]]
    }
    return $rows
  }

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
  foreach row [lsort -index 0 [lsort -index 1 [region_demand $guide_file $regions]]] {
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
  # Each threshold flavour needs fill of its own implant beside it.
  set fillers {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose

  # Route in detail
  set violations_report [file join $flow::stage_dir violations.rpt]
  detailed_route -output_drc $violations_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set markers 0
  if {[file exists $violations_report]} {
    set stream [open $violations_report]
    set markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  puts "route: detailed route left $markers violation(s), listed in $violations_report"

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
  flow::stop_on_problems routing
}
