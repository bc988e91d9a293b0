# Placement repair trial of a level

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join $flow::root flow scan swap.tcl]
source [file join $flow::root flow scan stitch.tcl]
source [file join $flow::root flow [flow::setting FLOW_LEVEL] setup.tcl]
flow::begin_stage [flow::setting TRIAL_NAME]

# Load the scan database of a build
flow::read_kit $macro_lefs
flow::read_liberty_corner $corner $macro_libs
read_db [flow::setting TRIAL_FROM]
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
flow::set_rc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# Count the cells that each repair added, by the prefix of their names
proc count_repairs {step} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(rebuffer|load_slew|max_length|max_cap|split|wire|fanout)\d+$} [$inst getName] -> kind]} {
      dict incr counts $kind
    }
  }
  puts "trial: repair buffers after $step: [expr {[dict size $counts] ? $counts : 0}]"
}

# Place with the trial's options and stitch the chains as the flow does
global_placement {*}[flow::setting TRIAL_PLACE] -density $place_density -pad_left $place_pad -pad_right $place_pad
count_repairs "global placement"
scan::stitch $scan_domains scan_en $asynchronous_ports $scan_gate_master $scan_port_side
global_connect

# List the limits that the placement leaves broken, before any later repair
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $flow::stage_dir violators.rpt]
write_def [file join $flow::stage_dir placed.def]
flow::report_timing_summary

# Repair the limits, then setup as the trial asks
repair_design
count_repairs "repair of the limits"
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
estimate_parasitics -placement
flow::report_timing_summary
if {[flow::setting TRIAL_SETUP] eq "always" || [sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
  detailed_placement
  estimate_parasitics -placement
  count_repairs "setup repair"
  flow::report_timing_summary
}
write_def [file join $flow::stage_dir repaired.def]
