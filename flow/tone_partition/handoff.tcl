# Partition hand-off constraints and netlists

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set handoff_mode [flow::setting FLOW_MODE]
flow::begin_stage handoff

# Load the routed partition at the setup corner
flow::read_kit $macro_lefs
flow::read_liberty_corner $corner $macro_libs
flow::load final

# Read the mode's constraints on the extracted layout, so the port budgets take their reference from the built tree
flow::set_rc
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
set spef [file join $flow::stage_dir extracted_$handoff_mode.spef]
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
flow::read_sdc_checked [flow::setting FLOW_SDC] $handoff_mode
set_propagated_clock [all_clocks]

# Write the constraints as read, without the sign-off helper that the committed file sources
write_sdc -digits 3 [file join $flow::stage_dir ${design}_$handoff_mode.sdc]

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
