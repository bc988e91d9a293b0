# Top clock tree

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib floorplan.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join [file dirname [info script]] setup.tcl]
flow::begin_stage cts

# Read the kit and the partition's views at both corners
# The views come from the routed partition and carry its clock insertion, which the tree builder balances the top's
# registers against.
set timing_corners {SS_eol FF_eol}
define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  foreach lib [flow::liberty_files $timing_corner [lrange $macro_libs 1 end]] {
    read_liberty -corner $timing_corner $lib
  }
  read_liberty -corner $timing_corner [file join $partition_views tone_partition_$timing_corner.lib]
}
flow::read_kit $macro_lefs

# Load the placement
flow::load detail_place
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
flow::set_rc
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
set_dont_use $dont_use
set_wire_rc -clock -layer M6
set_placement_padding -global -left $place_pad -right $place_pad

# Take each table SRAM's clock gate off the clock before the tree is built
set block [ord::get_db_block]
set table_gates {}
foreach master [list $table_master $user_table_master] {
  foreach inst [flow::macros_of $master] {
    set gate [flow::macro_gate $inst]
    if {$gate eq ""} {
      continue
    }
    lappend table_gates [list $inst $gate]
    [$gate findITerm CLK] disconnect
  }
}
flow::stop_on_problems "table clock gates"

# Build both trees, with the builder's own bounds on skew and slew where the tool has them
# The skew bound leaves room for the 34 ps that the partition's own registers spread within 100 ps, and for the
# late edge of the gated branches, which the builder balances only coarsely.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tree_skew 35
set tree_slew 40
set tree_buffer_distance 50
estimate_parasitics -placement
if {![flow::hook clock_tree]} {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
    -distance_between_buffers $tree_buffer_distance
}
report_cts -out_file [file join $flow::stage_dir cts.rpt]

# Hang each table SRAM's gate on the register tree
# The gate is an ICGx8DC that drives the SRAM's 25 fF clock pin itself, as in the partition, fed by a buffer of its
# own beside the clock buffer that drives the nearest leaf driver, on that buffer's input net. Fed from the input of
# the nearest buffer of that level instead, one table hung on a net near the root of this deeper tree and came
# 160 ps before the registers.
set sram_feed_buffer BUFx12f_ASAP7_75t_L
set macro_gate_master ICGx8DC_ASAP7_75t_SL
set leaf_drivers {}
set feeds {}
dict for {net found} [flow::clock_tree clk] {
  if {$found ne {leaf 0}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_drivers [$iterm getInst]
    }
  }
}
if {$leaf_drivers eq ""} {
  error "clock: the tree has no leaf buffer to hang the SRAMs on"
}
foreach pair $table_gates {
  lassign $pair sram gate
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] located pin_x pin_y
  set parent [lindex [flow::leaf_parents [list [flow::nearest_cell $leaf_drivers $pin]]] 0]
  if {$parent eq ""} {
    error "clock: the leaf driver nearest [$sram getName] has no clock buffer above it"
  }
  set feed [[$parent findITerm A] getNet]
  $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set feed_name "sram_feed_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
  set feed_copy [odb::dbInst_create $block [[ord::get_db] findMaster $sram_feed_buffer] $feed_name]
  [$feed_copy findITerm A] connect $feed
  set feed_net [odb::dbNet_create $block ${feed_name}_net]
  $feed_net setSigType CLOCK
  [$feed_copy findITerm Y] connect $feed_net
  [$gate findITerm CLK] connect $feed_net

  # Place the gate beside the pin edge and its feed buffer beside the clock buffer whose input net it shares
  set box [$sram getBBox]
  set gap [expr {round($macro_halo * [flow::dbu])}]
  set height [[$gate getMaster] getHeight]
  set y [expr {min($pin_y, [[$block getCoreArea] yMax] - $height)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lassign [$parent getLocation] parent_x parent_y
  $feed_copy setLocation $parent_x [expr {min($parent_y + $height, [[$block getCoreArea] yMax] - $height)}]
  $feed_copy setPlacementStatus PLACED
  puts "clock: [$sram getName] hangs on [$feed getName] through $feed_name and [$gate getName]"
  lappend feeds $feed
}

# Give each net that took an SRAM's feed buffer a stronger driver
# The tables stand close together, so several of their feed buffers can land on one trunk net, whose BUFx6f then left a
# 62 ps edge against the 50 ps clock limit.
set feed_driver BUFx16f_ASAP7_75t_L
foreach feed [lsort -unique $feeds] {
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUFx([0-9]+)} [[[$iterm getInst] getMaster] getName] -> strength]
        && $strength < 16} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $feed_driver]
      puts "clock: [[$iterm getInst] getName] drives [$feed getName] as $feed_driver"
    }
  }
}

# Size up the clock buffers and gates that leave an edge near the limit, a size a round
# A parser gate's ICGx5 left 50.6 ps at two buffer inputs of its routed tree.
estimate_parasitics -placement
set clock_slew_margin 40
set clock_size_rounds 3
for {set round 1} {$round <= $clock_size_rounds} {incr round} {
  if {[flow::size_clock_drivers {clk hclk} $clock_slew_margin $dont_use BUF|ICG] == 0} {
    break
  }
}

# Place the clock cells clear of the straps and of each other's trunk pins, then legalize the rest around them
flow::place_clock_cells {clk hclk} $strap_layers $strap_margin $trunk_pin_gap $trunk_net_gap $place_pad
global_connect
detailed_placement

# Give every trunk net of both clocks the wider spacing
create_ndr -name clock_trunk -spacing *2 -width *1
set trunks [concat [flow::trunk_nets clk] [flow::trunk_nets hclk]]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunks] trunk net(s) with double spacing"

# Take the port budgets from the built tree
set ::clock_tree_built 1
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow::report_timing_summary
file rename -force [file join $flow::stage_dir timing.rpt] [file join $flow::stage_dir timing_tree.rpt]

# Repair limits and setup, then hold with both corners loaded, and legalize
set test_controls [get_ports {scan_en test_mode}]
set test_level [expr {$mode eq "shift"}]
flow::repair_limits $test_controls $test_level
if {[sta::worst_slack_cmd max] < 0} {
  # Size only, and only where the tree left a miss: a plain repair that had met by sizing went on to buffer 1,317
  # nets for the margin that it keeps in hand on a placement, and ended 4 ps lower.
  if {![flow::hook sizing_repair]} {
    repair_timing -setup -skip_buffering
  }
}
repair_timing -hold -hold_margin $hold_margin
flow::repair_limits $test_controls $test_level
detailed_placement
optimize_mirroring

# Check that the locked clock cells kept their sites
flow::check_clock_pins {clk hclk} $strap_layers $strap_margin $trunk_pin_gap $trunk_net_gap
check_placement -verbose
estimate_parasitics -placement

# Report latency and skew with the partitions' insertion
set skew_report [file join $flow::stage_dir skew.rpt]
file delete -force $skew_report
foreach timing_corner $timing_corners {
  report_clock_latency -scenes $timing_corner -include_internal_latency -digits 1 >> $skew_report
  report_clock_skew -scenes $timing_corner -include_internal_latency -digits 1 >> $skew_report
}

# Check and save
flow::check_unconstrained [file join $flow::stage_dir unconstrained.rpt]
flow::check_macros $macro_orients
flow::check_supplies
report_design_area
flow::report_timing_summary
flow::report_clock_tree $timing_corners

# Report the clock arrival at each partition pin, late at SS_eol and early at FF_eol
foreach pin [get_pins u_partition*/clk] {
  set name [get_full_name $pin]
  set late [format %.1f [get_property $pin arrival_max_rise]]
  set early [format %.1f [get_property $pin arrival_min_rise]]
  flow::write_metric partition_clock_[regsub -all {[^A-Za-z0-9]+} $name _]_ps "$late $early"
  puts "clock: $name arrives at $late ps late and $early ps early"
}

flow::stop_on_problems "clock tree"
flow::hold_clock_cells {clk hclk} PLACED
flow::save
