# Overrun ECO antenna repair

source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::root flow tone_mapper setup.tcl]
source [file join $flow::root eco overrun common.tcl]
set started [eco::begin_stage antenna]

# Load the routed repair
eco::load reroute
set guides [file join [flow::setting FLOW_BUILD] reroute route.guide]

# Route each net that breaks an antenna rule again until none is left
# The router cures antenna violations at the end of each route, with bridges where it can, but a rerouted long net
# can break a rule again, so the check and route are repeated.
set antenna_rounds 3
set rerouted {}
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set report [file join $flow::stage_dir antenna_$round.rpt]
  set violations [check_antennas -report_file $report]
  puts "eco: antenna round $round found $violations violation(s)"
  if {$violations == 0} {
    break
  }
  set nets [eco::antenna_nets $report]
  if {$nets eq ""} {
    flow::fail "cannot read the violating nets in $report"
    break
  }
  eco::route_nets $nets {} $guides
  set guides [file join $flow::stage_dir route.guide]
  lappend rerouted {*}$nets
}
if {$violations > 0} {
  flow::fail "$violations antenna violation(s) left after $antenna_rounds round(s)"
}

# Keep the guides for the next stage where nothing was routed
if {![file exists [file join $flow::stage_dir route.guide]]} {
  file copy -force $guides [file join $flow::stage_dir route.guide]
}

# Check and save
check_placement -verbose
flow::save
flow::write_metric antenna_violations $violations
flow::write_metric antenna_rerouted_nets [llength [lsort -unique $rerouted]]
eco::report_run_time $started
flow::stop_on_problems "ECO antenna repair"
