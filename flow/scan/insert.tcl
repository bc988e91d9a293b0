# Scan flop insertion

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow scan swap.tcl]
source [file join $flow::root flow [flow::setting FLOW_LEVEL] setup.tcl]
flow::begin_stage scan

# Load the floorplan
flow::read_kit $macro_lefs
flow::read_liberty_corner $corner $macro_libs
flow::load floorplan
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode

# Swap the flops and join their supplies
set kept [scan::swap scan_en]
foreach name $kept {
  puts "scan: no scan twin for $name"
}
global_connect

# Check and save
flow::check_supplies 0
flow::stop_on_problems scan
flow::save
