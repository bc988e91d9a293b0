# Top clock tree

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib floorplan.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join [file dirname [info script]] setup.tcl]
flow::begin_stage cts

# Read the partition's clock insertion at each corner from its routed stage
set timing_corners {SS_eol FF_eol}
set stream [open [flow::setting FLOW_PARTITION_METRICS]]
set partition_metrics [read $stream]
close $stream
set insertion {}
foreach timing_corner $timing_corners {
  if {![regexp "clock_latency_${timing_corner}_ps (\\S+) (\\S+)" $partition_metrics -> early late]} {
    error "clock: no clock latency of $timing_corner in [flow::setting FLOW_PARTITION_METRICS]"
  }
  dict set insertion $timing_corner [list $early $late]
  puts "clock: partition insertion at $timing_corner is $early to $late ps"
}

# Read the kit at both corners
define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  foreach lib [flow::liberty_files $timing_corner [lrange $macro_libs 1 end]] {
    read_liberty -corner $timing_corner $lib
  }
}
flow::read_kit $macro_lefs

# Copy the partition's timing views with its clock insertion put in
# The views were written from the placed partition, whose clock is ideal, so they carry no insertion and their clock
# pin loads the top with every register clock pin (about 1 pF). Each copy moves the clock-to-output arcs later and
# the setup and hold arcs by the mean insertion, gives the clock pin the early and late insertion as its tree path,
# which the tree builder balances the top's registers against, and the input load of the routed partition's root
# buffer.
set partition_root_buffer BUFx24_ASAP7_75t_L
set clock_load [get_property [lindex [get_lib_pins */$partition_root_buffer/A] 0] capacitance]
puts "clock: partition clock pin load [format %.2f $clock_load] fF"

proc shift_partition_view {source target early late clock_load} {
  set mean [expr {($early + $late) / 2.0}]
  set tables [dict create \
    rising_edge {cell_rise cell_fall} \
    setup_rising {rise_constraint fall_constraint} \
    hold_rising {rise_constraint fall_constraint} \
    min_clock_tree_path {cell_rise cell_fall} \
    max_clock_tree_path {cell_rise cell_fall}]
  set offsets [dict create rising_edge $mean setup_rising [expr {-$mean}] hold_rising $mean \
    min_clock_tree_path $early max_clock_tree_path $late]
  set input [open $source]
  set output [open $target w]
  set timing_type ""
  set table ""
  set in_values 0
  set pin ""
  while {[gets $input line] >= 0} {
    regexp {^\s*pin\("?(\w+)"?\)} $line -> pin
    if {$pin eq "clk" && [regexp {^(\s*)(capacitance|rise_capacitance|fall_capacitance) :} $line -> indent attribute]} {
      set line "$indent$attribute : $clock_load;"
    }
    if {$pin eq "clk" && [regexp {^(\s*)(rise|fall)_capacitance_range} $line -> indent edge]} {
      set line "$indent${edge}_capacitance_range ($clock_load, $clock_load);"
    }
    regexp {timing_type : (\w+);} $line -> timing_type
    regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
    if {[string match "*values(*" $line]} {
      set in_values 1
    }
    if {$in_values && [dict exists $tables $timing_type] && $table in [dict get $tables $timing_type]} {
      set offset [dict get $offsets $timing_type]
      set parts [split $line \"]
      for {set index 1} {$index < [llength $parts]} {incr index 2} {
        set numbers [lmap value [split [lindex $parts $index] ,] {format %.2f [expr {$value + $offset}]}]
        lset parts $index [join $numbers ,]
      }
      set line [join $parts \"]
    }
    if {$in_values && [string index [string trimright $line] end] ne "\\"} {
      set in_values 0
    }
    puts $output $line
  }
  close $input
  close $output
}
foreach timing_corner $timing_corners {
  set target [file join $flow::stage_dir tone_partition_$timing_corner.lib]
  shift_partition_view [file join $partition_views tone_partition_$timing_corner.lib] $target \
    {*}[dict get $insertion $timing_corner] $clock_load
  read_liberty -corner $timing_corner $target
}
puts "clock: wrote the partition views with insertion to $flow::stage_dir"

# Load the placement
flow::load detail_place
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
flow::set_rc
set route_layers M2-M7
set clock_trunk_layers M6-M7
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
set_dont_use $dont_use
set_wire_rc -clock -layer M6

# Buffer every port, test controls included
set test_controls [get_ports {scan_en test_mode}]
set test_level [expr {$mode eq "shift"}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs
set_case_analysis $test_level $test_controls
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement

# Take the table SRAMs off the clock before the tree is built
set block [ord::get_db_block]
set table_clocks {}
foreach master [list $table_master $user_table_master] {
  foreach inst [flow::macros_of $master] {
    set pin [$inst findITerm clk]
    lappend table_clocks $pin
    $pin disconnect
  }
}

# Build both trees
# The skew limit leaves room for the 41 ps that the partition's own registers spread within 100 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tree_skew 50
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none -max_skew $tree_skew
report_cts -out_file [file join $flow::stage_dir cts.rpt]

# Hang each table SRAM on the nearest leaf driver of the register tree
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set leaf_drivers {}
dict for {net found} [flow::clock_tree clk] {
  if {$found ne {leaf 0}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_drivers [$iterm getInst]
    }
  }
}
if {$leaf_drivers eq ""} {
  error "clock: the tree has no leaf buffer to hang the SRAMs on"
}
foreach pin $table_clocks {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] located pin_x pin_y
  set best ""
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set name "sram_clock_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
  set feed [[$best findITerm A] getNet]
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
  [$copy findITerm A] connect $feed
  set sram_net [odb::dbNet_create $block ${name}_net]
  $sram_net setSigType CLOCK
  [$copy findITerm Y] connect $sram_net
  $pin connect $sram_net

  # Place the copy beside the pin edge
  set box [$sram getBBox]
  set gap [expr {round($macro_halo * [flow::dbu])}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [[$copy getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $copy setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - [[$copy getMaster] getHeight])}]
  $copy setPlacementStatus PLACED
  puts "clock: [$sram getName] hangs on [$feed getName] through $name"
}
global_connect
detailed_placement

# Give every trunk net of both clocks the wider spacing
create_ndr -name clock_trunk -spacing *2 -width *1
set trunks [concat [flow::trunk_nets clk] [flow::trunk_nets hclk]]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunks] trunk net(s) with double spacing"

# Take the port budgets from the built tree
set ::clock_tree_built 1
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow::report_timing_summary
file rename -force [file join $flow::stage_dir timing.rpt] [file join $flow::stage_dir timing_tree.rpt]

# Repair limits and setup, then hold with both corners loaded, and legalize
set hold_margin 10
flow::repair_limits $test_controls $test_level
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
flow::repair_limits $test_controls $test_level
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report latency and skew with the partitions' insertion
set skew_report [file join $flow::stage_dir skew.rpt]
file delete -force $skew_report
foreach timing_corner $timing_corners {
  report_clock_latency -scenes $timing_corner -include_internal_latency -digits 1 >> $skew_report
  report_clock_skew -scenes $timing_corner -include_internal_latency -digits 1 >> $skew_report
}

# Check and save
flow::check_unconstrained [file join $flow::stage_dir unconstrained.rpt]
flow::check_macros $macro_orients
flow::check_supplies
report_design_area
flow::report_timing_summary
flow::report_clock_tree $timing_corners

# Report the clock arrival at each partition pin, late at SS_eol and early at FF_eol
foreach pin [get_pins u_partition*/clk] {
  set name [get_full_name $pin]
  set late [format %.1f [get_property $pin arrival_max_rise]]
  set early [format %.1f [get_property $pin arrival_min_rise]]
  flow::write_metric partition_clock_[regsub -all {[^A-Za-z0-9]+} $name _]_ps "$late $early"
  puts "clock: $name arrives at $late ps late and $early ps early"
}

flow::stop_on_problems "clock tree"
flow::save
