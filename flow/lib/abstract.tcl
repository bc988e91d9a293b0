# Partition abstract and timing view

source [file join [file dirname [info script]] common.tcl]
source [file join $flow::root flow [flow::setting FLOW_LEVEL] setup.tcl]
set view_corner [flow::setting FLOW_CORNER]
flow::begin_stage abstract

# Load the placed partition at one corner only, since a second corner would leak into the view
flow::read_kit $macro_lefs
flow::read_liberty_corner $view_corner $macro_libs
flow::load detail_place

# Drop the input drivers, which name the slow library and would count into every arc.
# Drop the case analysis too, so the view keeps the scan arcs that the top times in both modes.
set source [open [flow::setting FLOW_SDC]]
set view_sdc [file join $flow::stage_dir views_$view_corner.sdc]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)} $line]} {
    puts $target $line
  }
}
close $source
close $target
flow::read_sdc_checked $view_sdc $mode
flow::set_rc
estimate_parasitics -placement

# Write the views
write_timing_model -library_name ${design}_$view_corner -cell_name $design \
  [file join $flow::stage_dir ${design}_$view_corner.lib]
if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers [file join $flow::stage_dir $design.lef]
}
puts "flow: wrote the $view_corner view of $design"
