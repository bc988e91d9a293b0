# Top final views

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join [file dirname [info script]] setup.tcl]
flow::begin_stage final

# Load the ECO stage with the setup and hold corners and the partition views
set timing_corners {SS_eol FF_eol}
define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  foreach lib [flow::liberty_files $timing_corner [lrange $macro_libs 1 end]] {
    read_liberty -corner $timing_corner $lib
  }
  read_liberty -corner $timing_corner [file join $partition_views tone_partition_$timing_corner.lib]
}
flow::read_kit $macro_lefs
flow::load eco
set ::clock_tree_built 1
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
set_propagated_clock [all_clocks]
flow::set_rc

# Check the rows and supplies, and save before extraction, which drops the router's patches
check_placement -verbose
flow::check_supplies
flow::check_macros $macro_orients
flow::save

# Extract once and time each corner on it, since the platform has a single set of rules
# The plain design.spef is the same extraction under the name that the flat timing of the hierarchy reads.
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef [file join $flow::stage_dir design.spef]
foreach timing_corner $timing_corners {
  set spef [file join $flow::stage_dir design_$timing_corner.spef]
  write_spef $spef
  read_spef -corner $timing_corner $spef
}
flow::report_timing_summary

# List the ten worst setup paths of the core clock at SS_eol, each from its own endpoint
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes SS_eol -path_group clk \
  -format full > [file join $flow::stage_dir worst_setup_clk.rpt]
flow::report_clock_tree $timing_corners

# Report latency and skew with the partitions' insertion, and the arrival at each partition pin
set skew_report [file join $flow::stage_dir skew.rpt]
file delete -force $skew_report
foreach timing_corner $timing_corners {
  report_clock_latency -scenes $timing_corner -include_internal_latency -digits 1 >> $skew_report
  report_clock_skew -scenes $timing_corner -include_internal_latency -digits 1 >> $skew_report
}
foreach pin [get_pins u_partition*/clk] {
  set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _]
  flow::write_metric partition_clock_${name}_ps \
    "[format %.1f [get_property $pin arrival_max_rise]] [format %.1f [get_property $pin arrival_min_rise]]"
}

# Report clock wire by layer for both clocks
set outside 0.0
foreach clock {clk hclk} {
  set report [file join $flow::stage_dir clock_layers_$clock.rpt]
  set outside [expr {$outside + [flow::report_clock_layers $clock [split $clock_trunk_layers -] $report]}]
}
flow::write_metric trunk_wire_outside_um [format %.2f $outside]

# Count the pins over their slew, capacitance or fanout limits
set limits_report [file join $flow::stage_dir limits.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_report
set stream [open $limits_report]
set over [regexp -all {VIOLATED} [read $stream]]
close $stream
flow::write_metric limit_violations $over
puts "flow: $over pin(s) over a slew, capacitance or fanout limit, see $limits_report"

# Check the drawn layout against the routing rules
set drc_report [file join $flow::stage_dir drc.rpt]
drt::check_drc -output_file $drc_report
set stream [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
flow::write_metric router_violations $markers
puts "flow: $markers routing rule violation(s), see $drc_report"
report_wire_length -summary -detailed_route > [file join $flow::stage_dir wire_length.rpt]

# Feed the supply from the bump array and find the static drop
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values for this estimate.
# Partitions draw the power of their own sign-off run at TT and tables the specification's planned figures, which
# their timing views do not carry.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set partition_power_mw 57.4
set table_power_mw 2.0
set user_table_power_mw 1.0
set drop_share_pct 1.2
foreach inst [get_cells -filter "ref_name == $partition_master"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$partition_power_mw / 1000.0}]
}
foreach {master power} [list $table_master $table_power_mw $user_table_master $user_table_power_mw] {
  foreach inst [get_cells -filter "ref_name == $master"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$power / 1000.0}]
  }
}

# Stand the bumps of each net over every other of its M9 straps, the two nets in alternate rows
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [flow::um [$die xMax]]
set die_height [flow::um [$die yMax]]
set half [expr {$bump_size / 2.0}]
set rows [expr {int(floor(($die_height - $bump_size) / $bump_row_pitch)) + 1}]
set first_row [expr {($die_height - ($rows - 1) * $bump_row_pitch) / 2.0}]
set sources {}
foreach net {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set columns {}
  foreach x [lsort -real -unique $straps] {
    if {$x - $half >= 0 && $x + $half <= $die_width} {
      lappend columns $x
    }
  }
  set points {}
  for {set row $parity} {$row < $rows} {incr row 2} {
    set y [expr {$first_row + $row * $bump_row_pitch}]
    for {set column $parity} {$column < [llength $columns]} {incr column 2} {
      set x [lindex $columns $column]
      foreach offset $bump_feed_offsets {
        lappend points [list $x [expr {$y + $offset}]]
      }
    }
  }
  dict set sources $net $points
  puts "flow: [expr {[llength $points] / [llength $bump_feed_offsets]}] $net bump(s) on M9"
}

# Write the feed points for the drop analysis and for the sign-off configuration
set toml [open [file join $flow::stage_dir power_sources.toml] w]
dict for {net points} $sources {
  set vsrc [file join $flow::stage_dir bumps_$net.csv]
  set stream [open $vsrc w]
  set entries {}
  foreach point $points {
    lassign $point x y
    puts $stream "[format %.3f $x],[format %.3f $y],$bump_point_size,[expr {$net eq "VDD" ? $supply_volts : 0.0}]"
    lappend entries "\[\"M9\", [format %.3f $x], [format %.3f $y]\]"
  }
  close $stream

  # Write one bump a line
  puts $toml "sources.$net = \["
  set per_bump [llength $bump_feed_offsets]
  for {set first 0} {$first < [llength $entries]} {incr first $per_bump} {
    puts $toml "  [join [lrange $entries $first [expr {$first + $per_bump - 1}]] {, }],"
  }
  puts $toml "\]"

  # Find the static drop of the net from the voltage of every pin on it
  set voltages [file join $flow::stage_dir ir_$net.csv]
  analyze_power_grid -net $net -corner SS_eol -vsrc $vsrc -voltage_file $voltages
  set stream [open $voltages]
  set worst 0.0
  set pins 0
  while {[gets $stream line] >= 0} {
    set volts [string trim [lindex [split $line ,] end]]
    if {[string is double -strict $volts]} {
      set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
      set worst [expr {max($worst, $drop)}]
      incr pins
    }
  }
  close $stream
  if {$pins == 0} {
    flow::fail "no pin voltage of $net in $voltages"
  }
  set percent [expr {100.0 * $worst / $supply_volts}]
  flow::write_metric ir_drop_${net}_pct [format %.3f $percent]
  puts "flow: $net drops [format %.2f [expr {$worst * 1000.0}]] mV at worst over $pins pins, [format %.2f $percent]% of $supply_volts V"
  if {$percent > $drop_share_pct} {
    flow::fail "$net drops [format %.2f $percent]%, over the top's share of $drop_share_pct%"
  }
}
close $toml
flow::stop_on_problems "final views"
