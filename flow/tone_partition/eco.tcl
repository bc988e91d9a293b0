# Partition timing ECO

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join [file dirname [info script]] setup.tcl]
flow::begin_stage eco

# Load the routed partition with the setup and hold corners
set timing_corners {SS_eol FF_eol}
flow::read_kit $macro_lefs
flow::read_liberty_corners $timing_corners $macro_libs
flow::load route
set ::clock_tree_built 1
flow::set_rc
set_dont_use $dont_use
set route_layers M2-M6
set clock_trunk_layers M5-M6
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_layers 0.25
set trunk_nets [flow::trunk_nets clk]
flow::hook clock_trunks

# Time each corner on the drawn wires
flow::time_extracted $timing_corners routed $mode
flow::report_timing_summary
file rename -force [file join $flow::stage_dir timing.rpt] [file join $flow::stage_dir timing_routed.rpt]
file rename -force [file join $flow::stage_dir metrics.txt] [file join $flow::stage_dir metrics_routed.txt]

# Repair the last slew, setup and hold misses on the extracted wires
# Setup is repaired only where it is short of the placement's margin, because the repair otherwise resizes cells on
# paths that meet, and each of them is routed again. Hold repair keeps that setup margin. On the routed partition
# this timing read hold at FF_eol up to 1.9 ps better than sign-off at the registers under 20 ps, so hold is repaired
# to 12 ps for 10 ps at sign-off.
set hold_margin 12
set block [ord::get_db_block]
set test_controls [get_ports {scan_en test_mode}]
set test_level [expr {$mode eq "shift"}]
remove_fillers
read_guides [file join [flow::setting FLOW_BUILD] route route.guide]
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
flow::repair_limits $test_controls $test_level
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {![flow::hook hold_repair]} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}
flow::repair_limits $test_controls $test_level

# Legalize the added and resized cells around the others, which stay where they are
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
flow::check_clock_pins clk $strap_layers $strap_margin $trunk_pin_gap $trunk_net_gap
global_route -end_incremental

# Route the changed nets round the trunks, then fill the rows again
# The router would route the clock trunks afresh as well and lose the windows that the route stage kept about their
# pins, so every trunk whose cells are all unchanged stays as it is, held as a special net with its rule's spacing.
set kept_trunks {}
foreach net $trunk_nets {
  set unchanged 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      set unchanged 0
    }
  }
  if {$unchanged} {
    $net setSpecial
    lappend kept_trunks $net
  }
}
puts "eco: [llength $kept_trunks] of [llength $trunk_nets] clock trunk(s) kept as routed"
set guards [flow::guard_trunks $kept_trunks [split $clock_trunk_layers -]]
flow::detailed_route_markers [file join $flow::stage_dir guarded.rpt] M6
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}
foreach net $kept_trunks {
  $net clearSpecial
}
filler_placement [flow::filler_masters]
global_connect
check_placement -verbose

# Check the trunk pins and the router's markers as the route stage does
# The bank pairs that stand back to back leave markers between their obstructions that no wire can clear, so only
# the markers of the nets fail the stage.
set pin_reach 0.125
set violations_report [file join $flow::stage_dir violations.rpt]
set markers [flow::count_markers $violations_report M6]
set net_markers [flow::markers_with_nets $violations_report]
set jogged [flow::jogged_clock_cells clk M5 $pin_reach]
set joined [flow::joined_clock_cells clk M5]
puts "eco: [llength $jogged] clock cell(s) with pin vias outside M5 and M6, [llength $joined] joined below M5"
if {$jogged ne "" || $joined ne ""} {
  flow::fail "trunk pins jog or join below M5 at [lmap inst [concat $jogged $joined] {$inst getName}]"
}
if {$net_markers > 0} {
  flow::fail "the router left $net_markers violation(s) on nets"
}

# Check, time the new wires and save
flow::check_supplies
flow::check_macros $macro_orients
flow::save
flow::time_extracted $timing_corners design $mode
flow::report_timing_summary
flow::write_metric eco_cells $changed
flow::write_metric router_violations $markers
flow::write_metric router_violations_on_nets $net_markers
flow::write_metric clock_cells_jogged [llength $jogged]
flow::write_metric clock_cells_joined [llength $joined]
# The kit's LEF has no antenna rules, so this count is a record and stays 0 on this platform.
set antennas [check_antennas -report_file [file join $flow::stage_dir antenna.rpt]]
flow::write_metric antenna_violations $antennas
flow::report_clock_layers clk {M5 M6} [file join $flow::stage_dir clock_layers.rpt]
flow::stop_on_problems "timing ECO"
