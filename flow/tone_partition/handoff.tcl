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
set handoff_sdc [file join $flow::stage_dir ${design}_$handoff_mode.sdc]
write_sdc -digits 3 $handoff_sdc

# Drop the library name of the port drivers, which the timer takes from the slow corner and which would stop the
# file at every other corner
set stream [open $handoff_sdc]
set text [read $stream]
close $stream
set drivers [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text]
set stream [open $handoff_sdc w]
puts -nonewline $stream $text
close $stream
puts "flow: wrote $handoff_sdc with $drivers port drivers free of a corner's library"

# Record the worst slack of each corner, which the constraints check reads back
set stream [open [file join $flow::stage_dir slack_$handoff_mode.txt] w]
foreach timing_corner $timing_corners {
  set scene [sta::find_scene $timing_corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts $stream "$timing_corner setup [format %.3f $setup] hold [format %.3f $hold]"
  puts "flow: $handoff_mode at $timing_corner, worst setup slack [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}

# Count the ports that reach a setup and a hold check, which a lost port delay changes
set timed {max 0 min 0}
foreach port [get_ports *] {
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      dict incr timed $side
    }
  }
}
puts $stream "ports setup [dict get $timed max] hold [dict get $timed min]"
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
