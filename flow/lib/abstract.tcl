# Partition abstract and timing view

source [file join [file dirname [info script]] common.tcl]
source [file join $flow::root flow [flow::setting FLOW_LEVEL] setup.tcl]
set view_corner [flow::setting FLOW_CORNER]
set view_source [flow::setting FLOW_VIEW_SOURCE final]
set routed [expr {$view_source in {route final}}]
flow::begin_stage abstract

# Load the partition at one corner only, since a second corner would leak into the view
flow::read_kit $macro_lefs
flow::read_liberty_corner $view_corner $macro_libs
flow::load $view_source

# Drop the input drivers, which would count into every arc of the view
set source [open [flow::setting FLOW_SDC]]
set view_sdc [file join $flow::stage_dir views_$view_corner.sdc]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target

# Read the constraints for views, with the tree built where the source has one
set ::env(SDC_FOR_VIEWS) 1
if {$routed} {
  set ::clock_tree_built 1
}
flow::read_sdc_checked $view_sdc $mode

# Hold test_mode low and leave scan_en free
# One view serves both modes of the top. Without the hold, the reset bypass of test mode (about 670 ps from rst_n
# to every register) would stand in the view and bind the top's 1 ns reset bound in func too. scan_en stays free,
# so the view keeps the scan_in and scan_out arcs that the top times in shift.
set_case_analysis 0 [get_ports test_mode]

# Extract the routed wires, or estimate them from the placement
if {$routed} {
  set_propagated_clock [all_clocks]
  flow::set_rc
  extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
  set spef [file join $flow::stage_dir ${design}_$view_corner.spef]
  write_spef $spef
  read_spef $spef
} else {
  flow::set_rc
  estimate_parasitics -placement
}

# Write the views
set view_lib [file join $flow::stage_dir ${design}_$view_corner.lib]
write_timing_model -library_name ${design}_$view_corner -cell_name $design $view_lib
if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers [file join $flow::stage_dir $design.lef]
}

# Report the clock insertion that the view carries, at an ideal clock edge
set stream [open $view_lib]
set text [read $stream]
close $stream
set insertion {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)[^\}]*\}\s*cell_fall\([^)]*\) \{\s*values\("([-0-9.]+)} $kind]
  if {![regexp $pattern $text -> rise fall]} {
    error "abstract: no ${kind}_clock_tree_path in $view_lib"
  }
  lappend insertion [format %.1f [expr {$kind eq "min" ? min($rise, $fall) : max($rise, $fall)}]]
}
set stream [open [file join $flow::stage_dir insertion_$view_corner.txt] w]
puts $stream "$view_source $insertion"
close $stream
flow::stop_on_problems "views"
puts "flow: wrote the $view_corner view of $design from $view_source, clock insertion [join $insertion { to }] ps"
