# Top floorplan

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib floorplan.tcl]
source [file join [file dirname [info script]] setup.tcl]
flow::begin_stage floorplan

# Read the netlist
flow::read_kit $macro_lefs
flow::read_liberty_corner $corner $macro_libs
read_verilog [flow::setting FLOW_NETLIST]
link_design $design
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode

# Size the outline from the partitions and the spine
set site_width 0.054
set row_height 0.27
set pin_pitch 0.048
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [flow::um [$partition getWidth]]
set partition_height [flow::um [$partition getHeight]]
set core_width [expr {ceil((2 * $edge_space + 2 * $partition_width + $spine_width) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $edge_space + 2 * $partition_height + $pair_channel) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
flow::add_tracks
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, partition [format %.3f $partition_width] x [format %.3f $partition_height] um"

# Place the partitions two by two, the west pair mirrored so that their ports face the spine
set west_x [expr {$core_margin + $edge_space}]
set spine_west [expr {$west_x + $partition_width}]
set spine_east [expr {$spine_west + $spine_width}]
set south_y [flow::snap [expr {$core_margin + $edge_space}] $pin_pitch]
set north_y [flow::snap [expr {$south_y + $partition_height + $pair_channel}] $pin_pitch]
set partitions [flow::macros_of $partition_master]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 partitions, found [llength $partitions]"
}
set slots [list \
  0 [list $west_x $north_y MY] \
  1 [list $spine_east $north_y R0] \
  2 [list $west_x $south_y MY] \
  3 [list $spine_east $south_y R0]]
foreach inst $partitions {
  if {![regexp {(\d+)$} [$inst getName] -> index] || ![dict exists $slots $index]} {
    error "floorplan: no slot for partition [$inst getName]"
  }
  lassign [dict get $slots $index] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Find the top of the partitions' port band from the pins of their view
set port_high 0.0
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set port_high [expr {max($port_high, [flow::um [$box yMax]])}]
    }
  }
}
set south_band_top [expr {$south_y + $port_high}]
puts "floorplan: partition ports end [format %.2f $port_high] um above the partition's south edge"

# Stand the RU tables at the spine edges between the port bands, pins towards the spine centre
set middle_y [expr {$south_y + $partition_height + $pair_channel / 2.0}]
set tables [flow::macros_of $table_master]
set user_tables [flow::macros_of $user_table_master]
if {[llength $tables] != 3 || [llength $user_tables] != 1} {
  error "floorplan: expected 3 $table_master and 1 $user_table_master"
}
set table_height [flow::um [[[lindex $tables 0] getMaster] getHeight]]
set table_width [flow::um [[[lindex $tables 0] getMaster] getWidth]]
set user_height [flow::um [[[lindex $user_tables 0] getMaster] getHeight]]
set gap [expr {$macro_halo + 0.5}]
set east_table_y [expr {$south_band_top + $gap}]
set table_slots [list \
  [list [lindex $tables 0] [expr {$spine_west + $gap}] [expr {$middle_y + $gap}] MY] \
  [list [lindex $tables 1] [expr {$spine_west + $gap}] [expr {$middle_y - $gap - $table_height}] MY] \
  [list [lindex $tables 2] [expr {$spine_east - $gap - $table_width}] $east_table_y R0]]

# Put the user table in the east end of the pair channel, out of the spine's north to south traffic.
# Its 67 pins stand on 6 um of edge, so the east table is held below them by the fan-out room.
set user_x [expr {$spine_east + $gap}]
set user_y [expr {$middle_y - $user_height / 2.0}]
lappend table_slots [list [lindex $user_tables 0] $user_x $user_y R0]
if {$east_table_y + $table_height > $user_y - $user_fanout} {
  error "floorplan: the east table reaches [format %.2f [expr {$east_table_y + $table_height}]] um, into the user table's fan-out below [format %.2f [expr {$user_y - $user_fanout}]] um"
}
if {$user_height + 2 * $macro_halo > $pair_channel} {
  error "floorplan: the pair channel of $pair_channel um cannot hold the user table with its halo"
}
foreach {inst x y orient} [concat {*}$table_slots] {
  place_macro -macro_name [$inst getName] -location [list $x [flow::snap $y $pin_pitch]] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Keep the top's own cells in the spine, so the edge strips and the pair channel carry only wires
flow::trim_rows [expr {round(($spine_west + $macro_halo) * [flow::dbu])}] [expr {round(($spine_east - $macro_halo) * [flow::dbu])}]

# Keep the rows off the pin face of each table, where its wires fan out
set dbu [flow::dbu]
foreach inst [concat $tables $user_tables] {
  set box [$inst getBBox]
  set clearance [expr {round($pin_clearance * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    flow::cut_rows [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]
  } else {
    flow::cut_rows [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]
  }
}
puts "floorplan: east table from [format %.2f $east_table_y] um, south port band ends at [format %.2f $south_band_top] um"

# Block the monitor's keep-out at the centre of the south edge for cells and every routing layer up to M7
set block [ord::get_db_block]
set keepout_x1 [expr {$die_width / 2.0 - $keepout_size / 2.0}]
set keepout_x2 [expr {$die_width / 2.0 + $keepout_size / 2.0}]
set keepout_box [list [expr {round($keepout_x1 * $dbu)}] 0 [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_size * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# Cut the rows a little wider than the keep-out, so the rails end short of its obstruction's end-of-line zone
set rail_gap [expr {round($keepout_rail_gap * $dbu)}]
lassign $keepout_box x1 y1 x2 y2
flow::cut_rows [expr {$x1 - $rail_gap}] $y1 [expr {$x2 + $rail_gap}] [expr {$y2 + $rail_gap}]

# Cut rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Give each partition's scan ports the edge of the spine nearest to its own port band
set partition_scan {}
foreach index {0 1 2 3} {
  set names {}
  for {set chain [expr {8 * $index}]} {$chain < 8 * $index + 8} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  dict set partition_scan $index $names
}
set own_scan {}
foreach chain [dict keys $scan_domains] {
  foreach index [dict get $scan_domains $chain] {
    lappend own_scan "scan_in\[$index\]" "scan_out\[$index\]"
  }
}

# Bring coded bits, AHB-Lite, clocks, resets and test ports in on the north edge of the spine
set north_groups [list \
  [concat [dict get $partition_scan 0] [flow::ports_with_prefix {ahb_ hclk hresetn}]] \
  [concat $own_scan [flow::ports_with_prefix {scan_en test_mode}]] \
  [concat [flow::ports_with_prefix {coded_ clk rst_n}] [dict get $partition_scan 1]]]
set group_width [expr {($spine_width - 2.0) / [llength $north_groups]}]
set left [expr {$spine_west + 1.0}]
foreach names $north_groups {
  set_io_pin_constraint -pin_names $names -region top:[format %.3f $left]-[format %.3f [expr {$left + $group_width}]]
  set left [expr {$left + $group_width}]
}

# Send precoder lanes 0, 1, 4 and 5 out west of the keep-out and the rest east of it, through the spine's strips
set west_lanes [dict get $partition_scan 2]
set east_lanes [dict get $partition_scan 3]
foreach name [flow::ports_with_prefix precoder_] {
  set lane -1
  if {[regexp {^precoder_(i|q|tone)\[(\d+)\]$} $name -> field bit]} {
    set lane [expr {$bit / 12}]
  } elseif {[regexp {^precoder_stream\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 3}]
  } elseif {[regexp {^precoder_lane_valid\[(\d+)\]$} $name -> bit]} {
    set lane $bit
  }
  if {$lane >= 0 && $lane % 4 < 2} {
    lappend west_lanes $name
  } else {
    lappend east_lanes $name
  }
}
set west_reach [expr {max($spine_west, $keepout_x1 - $lane_reach)}]
set east_reach [expr {min($spine_east, $keepout_x2 + $lane_reach)}]
set_io_pin_constraint -pin_names $west_lanes -region bottom:[format %.3f $west_reach]-[format %.3f [expr {$keepout_x1 - 0.2}]]
set_io_pin_constraint -pin_names $east_lanes -region bottom:[format %.3f [expr {$keepout_x2 + 0.2}]]-[format %.3f $east_reach]
# Keep every signal pin where releases 1.2 and 1.3 put it, so that the chip's routes to the block stay; the regions
# above and place_pins then serve only a port that the file does not name
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Check and save
flow::check_macros $macro_orients
flow::check_supplies 0
flow::stop_on_problems floorplan
flow::save
