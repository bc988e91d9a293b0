# Partition hand-off constraints and netlists

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join [file dirname [info script]] setup.tcl]
set handoff_mode [flow::setting FLOW_MODE]
flow::begin_stage constraints

# Load the routed partition with the setup and hold corners
set timing_corners {SS_eol FF_eol}
flow::read_kit $macro_lefs
flow::read_liberty_corners $timing_corners $macro_libs
flow::load final

# Read the mode's constraints on the parasitics that the views handed off, so the port budgets take their reference
# from the built tree
proc read_view_parasitics {corners} {
  foreach timing_corner $corners {
    read_spef -corner $timing_corner [file join [flow::setting FLOW_BUILD] abstract ${::design}_$timing_corner.spef]
  }
}
read_view_parasitics $timing_corners
set ::clock_tree_built 1
flow::read_sdc_checked [flow::setting FLOW_SDC] $handoff_mode
set_propagated_clock [all_clocks]

# Read the wires again, because a port load set after them is timed wrongly until then
read_view_parasitics $timing_corners

# Write the constraints as read, without the sign-off helper that the committed file sources
write_sdc -digits 3 [file join $flow::stage_dir ${design}_$handoff_mode.sdc]

# Record the worst slack of each corner, which the constraints check reads back
set stream [open [file join $flow::stage_dir slack_$handoff_mode.txt] w]
foreach timing_corner $timing_corners {
  set scene [sta::find_scene $timing_corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts $stream "$timing_corner setup [format %.3f $setup] hold [format %.3f $hold]"
  puts "flow: $handoff_mode at $timing_corner, worst setup slack [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}
close $stream

# Write the netlists once, with and without the physical cells
if {$handoff_mode eq "func"} {
  write_verilog -include_pwr_gnd [file join $flow::stage_dir ${design}_physical.v]
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $flow::stage_dir $design.v]
}
flow::stop_on_problems "hand-off"
puts "flow: wrote the $handoff_mode hand-off of $design"
