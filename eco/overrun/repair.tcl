# Overrun ECO timing repair

source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::root flow tone_mapper setup.tcl]
source [file join $flow::root eco overrun common.tcl]
flow::begin_stage repair
set started [clock milliseconds]

# Load the extracted patch and time it on its extraction
eco::load extract
read_spef [file join [flow::setting FLOW_BUILD] extract design.spef]
flow::report_timing_summary
file rename -force [file join $flow::stage_dir timing.rpt] [file join $flow::stage_dir timing_extracted.rpt]

# Note every cell's master and place and every net's pins before the repair
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [eco::net_pins [$block getNets]]
set clock_cells {}
foreach inst [dict keys [flow::clock_cell_pins {clk hclk}]] {
  dict set clock_cells [$inst getName] 1
}

# Repair slew and load, then the ends that fail setup in either mode and hold in either mode
# Only ends under the margins are repaired, in place, so that the base's cells keep their sites wherever the patch
# costs nothing. The setup margin is 0 because this extraction reads setup about 7 ps worse than sign-off does (68.6
# against 75.4 ps on the base's own ECO). The new scan links are timed only in shift, so hold is repaired there too.
# Slew and load keep a margin, because the repaired nets are timed on estimates until they are routed, and their
# routes came out up to 3% slower.
set test_controls [get_ports {scan_en test_mode}]
set test_level [expr {$mode eq "shift"}]
set repair_margin 0
set hold_margin $eco_hold_margin
set limit_margin 5
eco::repair_limits $test_controls $test_level $limit_margin
if {![flow::hook eco_setup_repair]} {
  repair_timing -setup -setup_margin $repair_margin
}
flow::repair_shift_setup [flow::setting FLOW_SDC] $mode $setup_margin
foreach timing_mode [list $mode shift] {
  flow::read_sdc_checked [flow::setting FLOW_SDC] $timing_mode
  if {![flow::hook eco_hold_repair]} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  }
}
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
eco::repair_limits $test_controls $test_level $limit_margin

# Legalize the new and resized cells with every other cell locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Print every cell of the stage's start that the repair resized, moved or removed, and the cells it added
# The clock tree is frozen, so a touched clock cell fails the stage.
set listing [file join $flow::stage_dir cells.txt]
set stream [open $listing w]
set counts {added 0 resized 0 moved 0 removed 0}
dict for {name was} $cells_before {
  lassign $was master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set line "removed $name $master"
  } else {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now eq $was} {
      continue
    }
    set line [expr {[lindex $now 0] ne $master ? "resized" : "moved"}]
    append line " $name $master [lindex $now 0] [flow::um $x] [flow::um $y] $orient"
    append line " [flow::um [lindex $now 1]] [flow::um [lindex $now 2]] [lindex $now 3]"
  }
  dict incr counts [lindex $line 0]
  if {[dict exists $clock_cells $name]} {
    flow::fail "the repair touched the clock cell $name"
  }
  puts $stream $line
  puts "eco: $line"
}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    dict incr counts added
    puts $stream "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $stream
puts "eco: [dict get $counts added] cell(s) added, [dict get $counts resized] resized, [dict get $counts moved] moved\
  and [dict get $counts removed] removed, listed in $listing"
dict for {kind count} $counts {
  flow::write_metric cells_$kind $count
}

# List the cells that are new, resized or moved and the nets whose pins changed, for the next route
set stream [open [file join $flow::stage_dir changed_cells.txt] w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts $stream $name
  }
}
close $stream
set changed [eco::changed_nets $pins_before]
eco::write_nets $changed [file join $flow::stage_dir changed_nets.txt]
puts "eco: [llength $changed] net(s) with changed pins, listed in changed_nets.txt"
flow::write_metric changed_nets [llength $changed]

# Check, time the repair on estimated wires for the changed nets and save
flow::check_supplies
flow::check_macros $macro_orients
flow::save
flow::report_timing_summary
eco::report_run_time $started
flow::stop_on_problems "ECO repair"
