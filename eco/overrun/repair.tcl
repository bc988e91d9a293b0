# Overrun ECO timing repair

source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::root flow tone_mapper setup.tcl]
source [file join $flow::root eco overrun common.tcl]
set started [eco::begin_stage repair]

# Load the extracted patch and time it on its extraction
eco::load extract
read_spef [file join [flow::setting FLOW_BUILD] extract design.spef]
flow::report_timing_summary
file rename -force [file join $flow::stage_dir timing.rpt] [file join $flow::stage_dir timing_extracted.rpt]

# Note every cell's master and place and every net's pins before the repair
set block [ord::get_db_block]
set cells_before [eco::cell_places]
set pins_before [eco::net_pins [$block getNets]]
set clock_cells [eco::clock_cells]

# Repair the failing ends in place and legalize the new and resized cells
# The setup margin is 0 because this extraction reads setup about 7 ps worse than sign-off does (68.6 against 75.4 ps
# on the base's own ECO). Slew and load keep a margin, because the repaired nets are timed on estimates until they are
# routed.
set limit_margin 5
eco::repair_failing 0 $eco_hold_margin $limit_margin
eco::legalize $cells_before

# Print every cell of the stage's start that the repair resized, moved or removed, and the cells it added
set listing [file join $flow::stage_dir cells.txt]
file delete -force $listing
set touched [eco::list_touched $cells_before $clock_cells $listing]

# List the cells that are new, resized or moved and the nets whose pins changed, for the next route
eco::write_cells $touched [file join $flow::stage_dir changed_cells.txt]
set changed [eco::changed_nets $pins_before]
eco::write_nets $changed [file join $flow::stage_dir changed_nets.txt]
puts "eco: [llength $changed] net(s) with changed pins, listed in changed_nets.txt"

# Check, time the repair on estimated wires for the changed nets and save
flow::check_supplies
flow::check_macros $macro_orients
flow::save
flow::report_timing_summary
set counts {added 0 resized 0 moved 0 removed 0}
set stream [open $listing]
foreach line [split [read -nonewline $stream] \n] {
  dict incr counts [lindex $line 0]
}
close $stream
dict for {kind count} $counts {
  flow::write_metric cells_$kind $count
}
flow::write_metric changed_nets [llength $changed]
eco::report_run_time $started
flow::stop_on_problems "ECO repair"
