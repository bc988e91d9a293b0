# Partition floorplan

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib floorplan.tcl]
source [file join $flow::root flow scan swap.tcl]
source [file join [file dirname [info script]] setup.tcl]
flow::begin_stage floorplan

# Read the netlist
flow::read_kit $macro_lefs
flow::read_liberty_corner $corner $macro_libs
read_verilog [flow::setting FLOW_NETLIST]
link_design $design
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode

# Find the banks in placement order, channel c holding bank c of buffer 0 (west) and buffer 1 (east)
set macros {}
foreach bank {0 1 2 3} {
  foreach buffer {0 1} {
    lappend macros [flow::bank_macro $macro_master $macro_name_pattern $buffer $bank]
  }
}
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [flow::um [$macro_master_db getWidth]]
set macro_height [flow::um [$macro_master_db getHeight]]
set site_width 0.054
set row_height 0.27
set pin_pitch 0.048

# Place columns west to east as MY, channel, R0, MY, channel, R0 so every pin edge faces a channel
set column_x {}
set orients {MY R0 MY R0}
set x 0.0
foreach gap [list 0.0 $channel_width 0.0 $channel_width] {
  set x [expr {ceil(($x + $gap) / $site_width - 1e-6) * $site_width}]
  lappend column_x $x
  set x [expr {$x + $macro_width}]
}
set core_width [expr {ceil($x / $site_width - 1e-6) * $site_width}]

# Size the outline from the netlist, the scan flops that replace its flops, the growth in placement and the taps
set netlist_area [flow::std_cell_area]
set scan_area [scan::added_area]
set growth_area [expr {($netlist_area + $scan_area) * ($placement_growth - 1.0)}]
set macro_area [expr {8 * $macro_width * $macro_height}]

# Fit the core height, then again once the taps are counted
set tap_area 0.0
for {set pass 1} {$pass <= 2} {incr pass} {
  set cell_area [expr {$netlist_area + $scan_area + $growth_area + $tap_area}]
  set free_area [expr {$cell_area / $target_utilization}]
  set core_height [expr {ceil(($free_area + $macro_area) / $core_width / $row_height) * $row_height}]
  if {$held_core_height > 0} {
    puts "floorplan: pass $pass fits [format %.3f $core_height] um of core height, held at [format %.3f $held_core_height] um"
    set core_height $held_core_height
  }
  set band_height [expr {$core_height - 2 * $macro_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  flow::remove_master $tap_master
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  flow::add_tracks

  # Place the bank rows along the south and north edges, with their pins on the M4 tracks
  set south_y [expr {ceil($core_margin / $pin_pitch - 1e-6) * $pin_pitch}]
  set north_y [flow::snap [expr {$core_margin + $core_height - $macro_height}] $pin_pitch]
  set index 0
  foreach row_y [list $north_y $south_y] {
    foreach orient $orients offset $column_x {
      set inst [lindex $macros $index]
      $inst setPlacementStatus NONE
      place_macro -macro_name [$inst getName] -location [list [expr {$core_margin + $offset}] $row_y] -orientation $orient
      $inst setPlacementStatus FIRM
      incr index
    }
  }

  # Cut rows around the macros and add taps
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set tap_area [expr {[flow::count_master $tap_master] * [flow::master_area $tap_master]}]
  puts "floorplan: pass $pass core [format %.3f $core_width] x [format %.3f $core_height] um, band [format %.2f $band_height] um"
}

set free_area [expr {$core_width * $core_height - $macro_area}]
puts "floorplan: netlist cells [format %.1f $netlist_area] um2, scan swap [format %.1f $scan_area] um2, taps [format %.1f $tap_area] um2"
puts "floorplan: growth allowance [format %.1f $growth_area] um2 for repair and scan stitching"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, macros [format %.1f $macro_area] um2"
puts "floorplan: utilization [format %.1f [expr {100.0 * ($cell_area - $growth_area) / $free_area}]]% of the scan netlist, [format %.1f [expr {100.0 * $cell_area / $free_area}]]% planned after placement"

# Place the ports on the west edge inside the band, grouped in data flow order
set band_low [expr {$core_margin + $macro_height + $macro_halo}]
set band_high [expr {$core_margin + $core_height - $macro_height - $macro_halo}]
set groups {}
set pin_total 0
foreach prefixes $pin_groups {
  set names [flow::ports_with_prefix $prefixes]
  lappend groups $names
  incr pin_total [llength $names]
}
set placed_ports [llength [flow::ports_with_prefix {""}]]
if {$pin_total != $placed_ports} {
  error "floorplan: pin groups hold $pin_total of $placed_ports ports"
}
set top_of_group $band_high
foreach names $groups {
  set bottom [expr {$top_of_group - ($band_high - $band_low) * [llength $names] / double($pin_total)}]
  set_io_pin_constraint -pin_names $names -region left:[format %.3f $bottom]-[format %.3f $top_of_group]
  set top_of_group $bottom
}
# Keep every signal pin where release 1.2 put it, since the top's floorplan and routes rest on them; the regions
# above and place_pins then serve only a port that the file does not name
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Keep logic out of the deep end of each channel, where only the macro pins' wires run
foreach channel [expr {$channel_blockage > 0 ? {0 1} : {}}] {
  set west [expr {$core_margin + [lindex $column_x [expr {2 * $channel}]] + $macro_width}]
  set east [expr {$core_margin + [lindex $column_x [expr {2 * $channel + 1}]]}]
  flow::soft_blockage $west [expr {$core_margin + $core_height - $channel_blockage}] $east [expr {$core_margin + $core_height}]
  flow::soft_blockage $west $core_margin $east [expr {$core_margin + $channel_blockage}]
}

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Check and save
flow::check_macros $macro_orients
flow::check_supplies 0
flow::stop_on_problems floorplan
flow::save
