# Top placement

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow scan swap.tcl]
source [file join $flow::root flow scan stitch.tcl]
source [file join [file dirname [info script]] setup.tcl]
set step [flow::setting FLOW_STEP]
flow::begin_stage $step

flow::read_kit $macro_lefs
flow::read_liberty_corner $corner $macro_libs

if {$step eq "global_place"} {
  # Load the scan netlist
  flow::load scan
  flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
  flow::set_rc
  set_routing_layers -signal $signal_layers
  set_dont_use $dont_use

  # Place for timing and routes, then stitch the chains along the placement
  # Keep the placement's own buffering and sizing off. It plans buffers on overlapping cells for more than the
  # limits ask, and the detailed placement repairs the limits again on legal places.
  global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
    -density $place_density -pad_left $place_pad -pad_right $place_pad
  scan::stitch $scan_domains scan_en $asynchronous_ports $scan_gate_master $scan_port_side
  global_connect
  estimate_parasitics -placement

  # Check and save
  flow::check_unconstrained [file join $flow::stage_dir unconstrained.rpt]
  flow::check_macros $macro_orients
  flow::check_supplies 0
  flow::report_timing_summary
  flow::stop_on_problems "global placement"
  flow::save
} else {
  # Load the global placement
  flow::load global_place
  flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
  flow::set_rc
  set_routing_layers -signal $signal_layers
  set_dont_use $dont_use

  # Buffer every port, test controls included, ahead of the slew repair
  # The port buffering leaves out a port that already drives a buffer. Run after the repair, it left 61 inputs on a
  # slew buffer 36 to 56 um from the pin, so the view gave each the whole wire as its pin load.
  set test_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $test_controls
  buffer_ports -inputs -outputs
  set_case_analysis [expr {$mode eq "shift"}] $test_controls

  # Size up the drivers of nets over a limit, then repair slew, capacitance and fanout, and legalize
  # Most nets over the 80 ps limit have an x1 driver and a few loads close by, which the next size up drives within
  # it. The repair alone splits each such net with a buffer or more.
  estimate_parasitics -placement
  flow::size_limit_drivers $dont_use $size_rounds
  repair_design
  set_placement_padding -global -left $place_pad -right $place_pad
  detailed_placement

  # Repair setup on the legal placement only where it misses, by sizing alone, then legalize again
  # A repair that aims past zero here buys its margin with thousands of buffers, before the clock tree and the
  # routes change every path. Buffers bought here stood on paths that the later stages time anew: one run of the
  # same netlist took 37 of them and another 1,204 for the same slack.
  estimate_parasitics -placement
  if {[sta::worst_slack_cmd max] < 0} {
    if {![flow::hook sizing_repair]} {
      repair_timing -setup -skip_buffering
    }
    detailed_placement
  }
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement

  # Check and save
  flow::check_unconstrained [file join $flow::stage_dir unconstrained.rpt]
  flow::check_macros $macro_orients
  flow::check_supplies
  report_design_area
  flow::report_timing_summary
  flow::stop_on_problems "detailed placement"
  flow::save
  flow::report_congestion
}
