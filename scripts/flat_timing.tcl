# Flat timing of the top with its partitions

# Return the files named by an environment variable, each readable
proc input_files {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat_timing: $name is not set"
  }
  foreach path $::env($name) {
    if {![file isfile $path] || ![file readable $path]} {
      error "flat_timing: cannot read $path ($name)"
    }
  }
  return $::env($name)
}

# Refuse a SPEF written for another design
proc check_spef {path design} {
  set stream [open $path]
  set found ""
  for {set line 0} {$line < 20 && [gets $stream text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> found]} {
      break
    }
  }
  close $stream
  if {$found ne $design} {
    error "flat_timing: $path describes '$found', not $design"
  }
}

# Write a report
proc write_file {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# Clear the session's folder
set start [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
file delete -force [file join $out_dir done]
puts "flat_timing: $mode at $corner into $out_dir"

# Read the corner's libraries
set liberty [input_files FLAT_LIBERTY]
define_corners $corner
foreach lib $liberty {
  read_liberty -corner $corner $lib
}
puts "flat_timing: read [llength $liberty] Liberty files"

# Link the top with the partition's own netlist
set top_netlist [input_files FLAT_TOP_NETLIST]
set partition_netlist [input_files FLAT_PARTITION_NETLIST]
read_verilog $top_netlist
read_verilog $partition_netlist
link_design tone_mapper
set partitions [get_cells -quiet -filter "ref_name == tone_partition" *]
if {[llength $partitions] != 4} {
  error "flat_timing: [llength $partitions] instances of tone_partition in $top_netlist, expected 4"
}
set partition_names [lmap partition $partitions {get_full_name $partition}]
puts "flat_timing: linked $top_netlist with $partition_netlist in $partition_names"

# Annotate the top and every partition copy
set top_spef [input_files FLAT_TOP_SPEF]
set partition_spef [input_files FLAT_PARTITION_SPEF]
check_spef $top_spef tone_mapper
check_spef $partition_spef tone_partition
read_spef $top_spef
foreach name $partition_names {
  read_spef -path $name $partition_spef
}
puts "flat_timing: read $top_spef and $partition_spef for each partition"

# Read the mode's constraints with the tree built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set sdc [input_files FLAT_SDC]
read_sdc $sdc
set_propagated_clock [all_clocks]

# Bound rst_n into the partitions by both levels' shares
# In shift, test_mode bypasses the reset synchronizers of both levels, so rst_n runs from the top's port through the
# partition's rst_n pin to every partition register. The top's SDC bounds its own part to that pin, and the
# partition's SDC bounds its part from its port, a shift period each, so the path through both levels gets two.
set partition_resets [get_pins -quiet {u_partition*/rst_n}]
if {$mode eq "shift"} {
  if {[llength $partition_resets] != 4} {
    error "flat_timing: [llength $partition_resets] partition rst_n pins found for the reset bound, expected 4"
  }
  set_max_delay 20000 -ignore_clock_latency -from [get_ports rst_n] -through $partition_resets
  puts "flat_timing: rst_n through the [llength $partition_resets] partition rst_n pins bounded at 20000 ps"
}

# Read the top's parasitics again, because a port load set after them is timed wrongly until then
read_spef $top_spef
puts "flat_timing: read $sdc in mode $mode"

# List drivers without parasitics, with the count of pins that each one drives
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lines {}
set drivers 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "flat_timing: cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  lappend lines "unannotated $name loads $loads"
  incr drivers
}
if {![regexp {Found (\d+) unannotated drivers} $text -> reported] || $reported != $drivers} {
  error "flat_timing: cannot read the annotation report:\n$text"
}
write_file [file join $out_dir annotation.txt] [join [concat $lines [list "drivers $drivers"]] \n]\n
puts "flat_timing: $drivers driver(s) without parasitics"

# List unconstrained endpoints with their slack, and whether an input port reads nothing
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set lines {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set object [get_pins -quiet $name]
  set unread 0
  if {$object eq ""} {
    set object [get_ports -quiet $name]
    if {$object ne "" && [get_property $object direction] eq "input"} {
      set net [get_nets -quiet -of_objects $object]
      set unread [expr {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0}]
    }
  }
  set slack none
  if {$object ne ""} {
    set value [get_property $object slack_max]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      set slack [format %.2f $value]
    }
  }
  lappend lines "unconstrained $name slack $slack unread $unread"
}
if {$lines eq {} && [regexp -nocase {unconstrained} $text]} {
  error "flat_timing: cannot read the endpoint list:\n$text"
}
write_file [file join $out_dir unconstrained.txt] [join [concat $lines [list "endpoints [llength $lines]"]] \n]\n
puts "flat_timing: [llength $lines] endpoint(s) listed as unconstrained"

# Write the worst path of each group and every failing endpoint
foreach {check side} {setup max hold min} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1 -format json
  }
  write_file [file join $out_dir ${check}_worst.json] $text
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format json
  }
  write_file [file join $out_dir ${check}_failing.json] $text
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -no_line_splits > [file join $out_dir paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -no_line_splits \
  >> [file join $out_dir paths.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the worst paths into and out of each partition
file mkdir [file join $out_dir boundary]
foreach partition $partitions name $partition_names {
  foreach {direction pins} [list \
      in [get_pins -of_objects $partition -filter "direction == input"] \
      out [get_pins -of_objects $partition -filter "direction == output"]] {
    foreach {check side} {setup max hold min} {
      with_output_to_variable text {
        report_checks -path_delay $side -through $pins -group_path_count 1 -format json
      }
      write_file [file join $out_dir boundary $name.$direction.$check.json] $text
    }
  }
}
puts "flat_timing: wrote the boundary paths of $partition_names"

# Write the clock arrival at every register and macro clock pin and at each partition's clock pin
set lines {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  lappend lines "sink [get_full_name $pin] [get_property $cell ref_name] [string map {\n " "} $text]"
}
foreach name $partition_names {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $name/clk]}
  lappend lines "partition_pin $name/clk tone_partition [string map {\n " "} $text]"
}
write_file [file join $out_dir arrivals.txt] [join $lines \n]\n
puts "flat_timing: clock arrival at [llength $lines] pins"

# Write the power at the timer's default activity, in the functional mode
if {$mode eq "func"} {
  report_power -digits 4 > [file join $out_dir power.rpt]
  puts "flat_timing: power at the default activity written to power.rpt"
}

write_file [file join $out_dir done] "mode $mode corner $corner seconds [expr {[clock seconds] - $start}]\n"
puts "flat_timing: finished in [expr {[clock seconds] - $start}] s"

# Write the power at the workload's activity, in the functional mode
# The activity comes from both levels' sign-off power runs, and every partition copy takes the partition run's, as
# the top's sign-off power does. A leaf pin left without it would fall back to the default activity, so the session
# stops without the report unless nearly every one has it. This comes after the done file, so that the timing
# judgement does not depend on the power runs.
if {$mode eq "func" && [info exists ::env(FLAT_ACTIVITY)] && $::env(FLAT_ACTIVITY) ne ""} {
  source [input_files FLAT_ACTIVITY]
  set unit_seconds [sta::time_ui_sta 1.0]
  set leaf_pins 0
  set annotated 0
  set missing {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    incr leaf_pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists flat_activity($name)]} {
      lassign $flat_activity($name) rate duty
      set_power_activity -pins $pin -density [expr {$rate * $unit_seconds}] -duty $duty
      incr annotated
    } else {
      lappend missing $name
    }
  }
  write_file [file join $out_dir activity_missing.txt] [join [concat $missing [list "pins [llength $missing]"]] \n]\n
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [info exists flat_activity($name)]} {
      lassign $flat_activity($name) rate duty
      set_power_activity -input_ports $port -density [expr {$rate * $unit_seconds}] -duty $duty
    }
  }
  set share [expr {$leaf_pins ? 100.0 * $annotated / $leaf_pins : 0.0}]
  puts [format "flat_timing: workload activity on %d of %d leaf pins (%.1f%%)" $annotated $leaf_pins $share]
  if {$share < 95.0} {
    error "flat_timing: the workload activity covers [format %.1f $share]% of the leaf pins, not 95%"
  }
  report_power -digits 4 > [file join $out_dir power_workload.rpt]
  puts "flat_timing: power at the workload's activity written to power_workload.rpt"
}
