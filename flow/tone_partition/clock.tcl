# Partition clock tree

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib floorplan.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join [file dirname [info script]] setup.tcl]
flow::begin_stage cts

# Load the placement with the setup and hold corners
set timing_corners {SS_eol FF_eol}
flow::read_kit $macro_lefs
flow::read_liberty_corners $timing_corners $macro_libs
flow::load detail_place
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
flow::set_rc
set route_layers M2-M6
set clock_trunk_layers M5-M6
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
set_dont_use $dont_use

# Estimate clock wires as M5, where the trunks run, not by the platform's average
set_wire_rc -clock -layer M5

# Put a buffer on every port, test controls included
# Buffering passes over ports that case analysis holds, so scan_en and test_mode are freed for it.
set test_controls [get_ports {scan_en test_mode}]
set test_level [expr {$mode eq "shift"}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs
set_case_analysis $test_level $test_controls
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement

# Take each bank's clock gate off the clock, so the tree builder sees neither the gate nor its bank
set block [ord::get_db_block]
set bank_gates {}
foreach inst [flow::macros_of $macro_master] {
  set gate [flow::macro_gate $inst]
  if {$gate eq ""} {
    continue
  }
  lappend bank_gates [list $inst $gate]
  [$gate findITerm CLK] disconnect
}
flow::stop_on_problems "bank clock gates"

# Build the tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none
report_cts -out_file [file join $flow::stage_dir cts.rpt]

# Hang each bank's gate on the register tree
# The gate drives the bank's 25 fF clock pin itself, as an ICGx8DC, whose edge there is 38 ps at SS_eol. It is fed by
# a buffer of its own, a lightly loaded copy of the clock buffer nearest the bank one level above the leaf drivers,
# beside it on the same input net, which reaches the north banks' pins 40 um beyond the band where the tree's
# buffers stand. In trial, an ICGx2 behind a BUFx12f took 25 ps more than the bank's buffer alone, which left the
# banks 41 ps of skew over the registers fed from the nearest leaf driver's input and 39 ps behind the feed buffer,
# and the ICGx8DC's 5.9 fF clock pin on the leaf driver's input net left that net's edge over the clock limit.
set bank_feed_buffer BUFx12f_ASAP7_75t_L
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
set feed_buffers [flow::leaf_parents $leaf_drivers]
if {$feed_buffers eq ""} {
  error "clock: the tree has no buffer above its leaf drivers to hang the banks beside"
}
foreach pair $bank_gates {
  lassign $pair bank gate
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] located pin_x pin_y
  set parent [flow::nearest_cell $feed_buffers $pin]
  set feed [[$parent findITerm A] getNet]
  $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set feed_name "bank_feed_[regsub -all {[^A-Za-z0-9]+} [$bank getName] _]"
  set feed_copy [odb::dbInst_create $block [[ord::get_db] findMaster $bank_feed_buffer] $feed_name]
  [$feed_copy findITerm A] connect $feed
  set feed_net [odb::dbNet_create $block ${feed_name}_net]
  $feed_net setSigType CLOCK
  [$feed_copy findITerm Y] connect $feed_net
  [$gate findITerm CLK] connect $feed_net

  # Place the gate in the channel beside the pin, on the side that the pin faces
  set box [$bank getBBox]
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

  # Place the gate's feed buffer beside the clock buffer whose input net it shares
  lassign [$parent getLocation] parent_x parent_y
  $feed_copy setLocation $parent_x [expr {min($parent_y + $height, [[$block getCoreArea] yMax] - $height)}]
  $feed_copy setPlacementStatus PLACED
  puts "clock: [$bank getName] hangs on [$feed getName] through $feed_name and [$gate getName]"
  lappend feeds $feed
}

# Give each net that took a bank's feed buffer a stronger driver
# Three gates hung directly on one BUFx8 net one level above the leaves made every register below it 11 ps later in
# trial.
set feed_driver BUFx12f_ASAP7_75t_L
foreach feed [lsort -unique $feeds] {
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUFx([0-9]+)} [[[$iterm getInst] getMaster] getName] -> strength]
        && $strength < 12} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $feed_driver]
      puts "clock: [[$iterm getInst] getName] drives [$feed getName] as $feed_driver"
    }
  }
}

# Size up the clock buffers that leave an edge near the limit, a size a round
# The routed partition read 53 ps on a trunk net of the bank data gate's tree that the placement read below 50, and
# 57 ps at the far gates of a feed net that one round had taken from 73 ps to a BUFx16f.
estimate_parasitics -placement
set clock_slew_margin 40
set clock_size_rounds 3
for {set round 1} {$round <= $clock_size_rounds} {incr round} {
  if {[flow::size_clock_drivers clk $clock_slew_margin $dont_use] == 0} {
    break
  }
}

# Place the clock cells clear of the straps and of each other's trunk pins, then legalize the rest around them
flow::place_clock_cells clk $strap_layers $strap_margin $trunk_pin_gap $trunk_net_gap $place_pad
global_connect
detailed_placement

# Give every trunk net the wider spacing
create_ndr -name clock_trunk -spacing *2 -width *1
set trunks [flow::trunk_nets clk]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunks] trunk net(s) with double spacing"

# Take the port budgets from the mean register arrival of the built tree
set ::clock_tree_built 1
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair limits, setup only where it misses, then hold at the fast corner with a margin, and legalize
# A setup repair with nothing to mend still sizes cells for area and buffers again, which took 42 ps of slack and
# added 288 cells in trial. The hold margin covers the few ps that hold loses when the partition is timed flat
# inside the top.
set hold_margin 10
flow::repair_limits $test_controls $test_level
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
flow::repair_limits $test_controls $test_level
detailed_placement
optimize_mirroring

# Check that the locked clock cells kept their sites
flow::check_clock_pins clk $strap_layers $strap_margin $trunk_pin_gap $trunk_net_gap
check_placement -verbose
estimate_parasitics -placement

# Check and save
flow::check_unconstrained [file join $flow::stage_dir unconstrained.rpt]
flow::check_macros $macro_orients
flow::check_supplies
report_design_area
flow::report_timing_summary
flow::report_clock_tree $timing_corners
flow::stop_on_problems "clock tree"
flow::hold_clock_cells clk PLACED
flow::save
