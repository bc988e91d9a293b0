# Top routing

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join [file dirname [info script]] setup.tcl]
flow::begin_stage route

# Load the clock tree with the setup and hold corners and the partition views of the clock stage
set timing_corners {SS_eol FF_eol}
set cts_dir [file join [flow::setting FLOW_BUILD] cts]
define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  foreach lib [flow::liberty_files $timing_corner [lrange $macro_libs 1 end]] {
    read_liberty -corner $timing_corner $lib
  }
  read_liberty -corner $timing_corner [file join $cts_dir tone_partition_$timing_corner.lib]
}
flow::read_kit $macro_lefs
flow::load cts
set ::clock_tree_built 1
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
set_propagated_clock [all_clocks]
flow::set_rc
set_dont_use $dont_use

# Route signals on M2 to M7 and the clock trunks on M6 and M7
# M1 carries only the cells' own pins and the rails, as in the partition.
set route_layers M2-M7
set clock_trunk_layers M6-M7
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_layers 0.25

# Hold the nets into the clock gates to the trunk layers as well
set trunk_nets [concat [flow::trunk_nets clk] [flow::trunk_nets hclk]]
flow::hook clock_trunks

# Route globally, accepting overflow so that its place can be reported
set congestion_report [file join $flow::stage_dir congestion.rpt]
set guide_file [file join $flow::stage_dir route.guide]
global_route -congestion_report_file $congestion_report -guide_file $guide_file -allow_congestion -verbose
estimate_parasitics -global_routing
flow::report_timing_summary
file rename -force [file join $flow::stage_dir timing.rpt] [file join $flow::stage_dir timing_global.rpt]

# Repair on the global routes and update them
set hold_margin 10
set test_controls [get_ports {scan_en test_mode}]
set test_level [expr {$mode eq "shift"}]
global_route -start_incremental
flow::repair_limits $test_controls $test_level
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
flow::repair_limits $test_controls $test_level
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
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
set block [ord::get_db_block]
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

# Count the gcells that the router left over capacity
set overflow_gcells 0
if {[file exists $congestion_report]} {
  set stream [open $congestion_report]
  set overflow_gcells [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
flow::write_metric overflow_gcells $overflow_gcells
puts "route: $overflow_gcells gcell(s) over capacity, listed in $congestion_report"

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
    } else {
      puts "route: $net has [dict get $mesh_layers "$net $layer"] strap shape(s) on $layer"
    }
  }
}

# Check the supply grid and report timing on the global routes
flow::check_supplies
flow::check_macros $macro_orients
report_design_area
flow::report_timing_summary
file delete -force [file join $flow::stage_dir skew.rpt]
foreach timing_corner $timing_corners {
  report_clock_skew -scenes $timing_corner -include_internal_latency -digits 1 \
    >> [file join $flow::stage_dir skew.rpt]
}
flow::stop_on_problems "global routing"
flow::save
