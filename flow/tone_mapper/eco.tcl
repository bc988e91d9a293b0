# Top timing ECO

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join [file dirname [info script]] setup.tcl]
flow::begin_stage eco

# Trunks that stand nearer to another trunk than their rules' spacing on some layers
# The router can land a trunk's via a track from another trunk, at the layer's own spacing, and counts no marker for
# it. Shapes are compared within buckets of a few um, at their Euclidean distance where they only meet at a corner.
# Returns each crowded pair once as {net other layer distance_um}.
proc flow::crowded_trunks {nets layers} {
  set tech [ord::get_db_tech]
  set bucket [expr {2 * [flow::dbu]}]
  set spacing {}
  set buckets {}
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    foreach layer $layers {
      set tech_layer [$tech findLayer $layer]
      set value [$tech_layer getSpacing]
      if {$rule ne "NULL" && [$rule getLayerRule $tech_layer] ne "NULL"} {
        set value [expr {max($value, [[$rule getLayerRule $tech_layer] getSpacing])}]
      }
      dict set spacing [$net getName] $layer $value
    }
    foreach box [flow::net_layer_boxes $net $layers] {
      lassign $box layer x1 y1 x2 y2
      for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
        for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
          dict lappend buckets "$layer $bx $by" [list $net $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  set pairs {}
  dict for {key shapes} $buckets {
    set layer [lindex $key 0]
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $shapes $i] net ax1 ay1 ax2 ay2
      set need [dict get $spacing [$net getName] $layer]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] other bx1 by1 bx2 by2
        if {$other eq $net} {
          continue
        }
        set rule_spacing [expr {max($need, [dict get $spacing [$other getName] $layer])}]
        set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
        set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
        set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {$distance < $rule_spacing} {
          set names [lsort [list [$net getName] [$other getName]]]
          if {![dict exists $pairs "$names $layer"] || $distance < [lindex [dict get $pairs "$names $layer"] end]} {
            dict set pairs "$names $layer" [list $net $other $layer $distance]
          }
        }
      }
    }
  }
  set crowded {}
  foreach entry [dict values $pairs] {
    lassign $entry net other layer distance
    lappend crowded [list $net $other $layer [flow::um $distance]]
  }
  return $crowded
}

# Load the routed top with the setup and hold corners and the partition views
set timing_corners {SS_eol FF_eol}
define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  foreach lib [flow::liberty_files $timing_corner [lrange $macro_libs 1 end]] {
    read_liberty -corner $timing_corner $lib
  }
  read_liberty -corner $timing_corner [file join $partition_views tone_partition_$timing_corner.lib]
}
flow::read_kit $macro_lefs
flow::load route
set ::clock_tree_built 1
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
set_propagated_clock [all_clocks]
flow::set_rc
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set trunk_nets [concat [flow::trunk_nets clk] [flow::trunk_nets hclk]]
flow::hook clock_trunks

# Time the drawn wires
set rules $flow::platform/rcx_patterns.rules
set spef [file join $flow::stage_dir routed.spef]
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
flow::report_timing_summary
file rename -force [file join $flow::stage_dir timing.rpt] [file join $flow::stage_dir timing_routed.rpt]
file rename -force [file join $flow::stage_dir metrics.txt] [file join $flow::stage_dir metrics_routed.txt]

# Repair the last slew, setup and hold misses on the extracted wires, setup in the shift mode too
# Only the cells that the repair adds or resizes may move, so the routes of the rest stay as they are.
set block [ord::get_db_block]
set test_controls [get_ports {scan_en test_mode}]
set test_level [expr {$mode eq "shift"}]
remove_fillers
read_guides [file join [flow::setting FLOW_BUILD] global_route route.guide]
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
flow::repair_limits $test_controls $test_level
set repair_margin $eco_setup_margin
if {![flow::hook setup_repair]} {
  repair_timing -setup -setup_margin $repair_margin
}
# The shift mode takes the same aim, since the top's setup figure is the lower of both modes.
flow::repair_shift_setup [flow::setting FLOW_SDC] $mode $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
flow::repair_limits $test_controls $test_level
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  } elseif {![$inst isFixed]} {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: $changed cell(s) added or resized"
flow::write_metric eco_cells $changed

# Route afresh each trunk that stands nearer to another trunk than its rule's spacing
# Of each such pair, the trunk with fewer shapes on the trunk layers loses its wires and is routed again beside the
# other, which stays held and guarded.
set trunk_layers [split $clock_trunk_layers -]
set rerouted {}
foreach entry [flow::crowded_trunks $trunk_nets $trunk_layers] {
  lassign $entry net other layer distance
  set pair "[$net getName] and [$other getName]"
  if {[llength [flow::net_layer_boxes $net $trunk_layers]] > [llength [flow::net_layer_boxes $other $trunk_layers]]} {
    set net $other
  }
  if {$net ni $rerouted && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $net
  }
  puts "eco: trunks $pair [format %.3f $distance] um apart on $layer, [$net getName] routed again"
}

# Route afresh each net on which the routing stage left a marker
foreach name [flow::violation_nets [file join [flow::setting FLOW_BUILD] route violations.rpt]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ni $rerouted && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $net
    puts "eco: $name routed again for the routing stage's marker"
  }
}
global_route -end_incremental

# Route the changed nets, then fill the rows again
# The router would route the clock trunks afresh as well and lose the room kept over their pins, so every trunk
# whose cells are all unchanged stays as it is, held as a special net with its rule's spacing.
set kept_trunks {}
foreach net [concat [flow::trunk_nets clk] [flow::trunk_nets hclk]] {
  set unchanged 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      set unchanged 0
    }
  }
  if {$unchanged && $net ni $rerouted} {
    $net setSpecial
    lappend kept_trunks $net
  }
}
puts "eco: [llength $kept_trunks] clock trunk(s) kept as routed"
set guards [flow::guard_trunks $kept_trunks $trunk_layers]
flow::detailed_route_markers [file join $flow::stage_dir guarded.rpt] M7
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}
foreach net $kept_trunks {
  $net clearSpecial
}
set markers [flow::count_markers [file join $flow::stage_dir violations.rpt] M7]
set jogged [flow::jogged_clock_cells {clk hclk} M6 0.139]
set joined [flow::joined_clock_cells {clk hclk} M6]
if {$jogged ne "" || $joined ne ""} {
  flow::fail "trunk pins jog or join below M6 at [lmap inst [concat $jogged $joined] {$inst getName}]"
}
if {$markers > 0} {
  flow::fail "the router left $markers violation(s)"
}
foreach entry [flow::crowded_trunks $trunk_nets $trunk_layers] {
  lassign $entry net other layer distance
  flow::fail "trunks [$net getName] and [$other getName] stand [format %.3f $distance] um apart on $layer"
}
filler_placement [flow::filler_masters]
global_connect
check_placement -verbose

# Check, time the new wires and save
flow::check_supplies
flow::check_macros $macro_orients
flow::save
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
flow::report_timing_summary
flow::write_metric eco_cells $changed
flow::write_metric router_violations $markers
set antennas [check_antennas -report_file [file join $flow::stage_dir antenna.rpt]]
flow::write_metric antenna_violations $antennas
flow::stop_on_problems "timing ECO"
