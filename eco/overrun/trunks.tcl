# Overrun ECO crowded clock trunks

source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::root flow tone_mapper setup.tcl]
source [file join $flow::root eco overrun common.tcl]
set started [eco::begin_stage trunks]

# Load the antenna stage
eco::load antenna
set guides [file join [flow::setting FLOW_BUILD] antenna route.guide]

# Route afresh each trunk that stands nearer to another trunk than its rule's spacing
# Of each such pair, the trunk with fewer shapes on the trunk layers is routed again beside the other, which stays held
# and guarded like every other net.
set trunk_layers [split $clock_trunk_layers -]
set rerouted {}
foreach entry [eco::crowded_trunks $trunk_nets $trunk_layers] {
  lassign $entry net other layer distance
  set pair "[$net getName] and [$other getName]"
  if {[llength [flow::net_layer_boxes $net $trunk_layers]] > [llength [flow::net_layer_boxes $other $trunk_layers]]} {
    set net $other
  }
  if {$net ni $rerouted} {
    lappend rerouted $net
  }
  puts "eco: trunks $pair [format %.3f $distance] um apart on $layer, [$net getName] routed again"
}
puts "eco: [llength $rerouted] trunk(s) crowd another and are routed again"
if {$rerouted ne ""} {
  eco::route_nets $rerouted {} $guides
} else {
  file copy -force $guides [file join $flow::stage_dir route.guide]
}

# Fail on any pair still crowded
foreach entry [eco::crowded_trunks $trunk_nets $trunk_layers] {
  lassign $entry net other layer distance
  flow::fail "trunks [$net getName] and [$other getName] stand [format %.3f $distance] um apart on $layer"
}

# Check and save
check_placement -verbose
flow::save
eco::write_nets $rerouted [file join $flow::stage_dir rerouted_trunks.txt]
flow::write_metric rerouted_trunks [llength $rerouted]
eco::report_run_time $started
flow::stop_on_problems "ECO trunk spacing"
