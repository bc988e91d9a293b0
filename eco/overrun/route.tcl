# Overrun ECO routing

source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::root flow tone_mapper setup.tcl]
source [file join $flow::root eco overrun common.tcl]
set step [flow::setting FLOW_STEP]
set started [eco::begin_stage $step]

# Load the patch, or the repair, with the setup and hold corners and the partition views
eco::load [dict get {route patch reroute repair} $step]

# Take out the fill, whose sites the new cells may need
set block [ord::get_db_block]
remove_fillers

# Route the nets whose pins changed, as listed before the stage, with every other net held
set changed [eco::read_nets [flow::setting FLOW_CHANGED_NETS]]
set cells [eco::read_cells [flow::setting FLOW_CHANGED_CELLS]]
set released [eco::route_nets $changed $cells [flow::setting FLOW_GUIDES]]

# Check and save before any extraction, which drops the router's patches
check_placement -verbose
flow::check_macros $macro_orients
flow::save

# Repair again on the extracted routes while a limit or the timing misses, and route the changed nets again
# The repair before this stage timed its new and resized nets on estimates, and their routes through the crowded
# spine came out slower, up to 117 ps of slew against 80. Each round therefore keeps 10% of each limit and 10 ps of
# setup in hand, and its touched cells are listed as the repair stage lists its own.
if {$step eq "reroute"} {
  set listing [file join $flow::stage_dir cells.txt]
  close [open $listing w]
  set clock_cells [eco::clock_cells]
  set repair_rounds 8
  set limit_margin 10
  set round_setup_margin 10
  for {set round 1} {$round <= $repair_rounds} {incr round} {
    set spef [file join $flow::stage_dir routed.spef]
    extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    lassign [eco::misses [file join $flow::stage_dir limits_$round.rpt] $clock_cells] over setup hold
    puts "eco: round $round, $over data pin(s) over a limit, worst setup [format %.1f $setup] ps,\
      worst hold [format %.1f $hold] ps"
    if {$over == 0 && $setup >= 0 && $hold >= 0} {
      break
    }
    if {$round == $repair_rounds} {
      flow::fail "$over data pin(s) over a limit, setup [format %.1f $setup] ps and hold [format %.1f $hold] ps\
        after $repair_rounds round(s)"
      break
    }
    set cells_before [eco::cell_places]
    set pins_before [eco::net_pins [$block getNets]]
    eco::repair_failing $round_setup_margin $eco_hold_margin $limit_margin
    eco::legalize $cells_before
    set touched [eco::list_touched $cells_before $clock_cells $listing]
    set changed [eco::changed_nets $pins_before]
    lappend released {*}[eco::route_nets $changed $touched [file join $flow::stage_dir route.guide]]
    check_placement -verbose
    flow::save
    if {$flow::problems > 0} {
      break
    }
  }
  flow::write_metric repair_rounds [expr {min($round, $repair_rounds) - 1}]
}
eco::write_nets [lsort -unique $released] [file join $flow::stage_dir released_nets.txt]
puts "eco: [llength [lsort -unique $released]] net(s) with unchanged pins let go to make way, listed in released_nets.txt"

# Check the antenna rules on the saved wires
set antennas [check_antennas -report_file [file join $flow::stage_dir antenna.rpt]]
flow::write_metric changed_nets [llength $changed]
flow::write_metric released_nets [llength [lsort -unique $released]]
flow::write_metric antenna_violations $antennas
eco::report_run_time $started
flow::stop_on_problems "ECO routing"
