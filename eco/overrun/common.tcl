# Overrun ECO procedures

namespace eval eco {}

# Begin a stage with no metrics of an earlier run, and return its start time
proc eco::begin_stage {name} {
  flow::begin_stage $name
  file delete -force [file join $flow::stage_dir metrics.txt]
  return [clock milliseconds]
}

# Read the setup and hold corners, the partition views and the kit
proc eco::read_views {} {
  set corners {SS_eol FF_eol}
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [flow::liberty_files $corner [lrange $::macro_libs 1 end]] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [file join $::partition_views tone_partition_$corner.lib]
  }
  flow::read_kit $::macro_lefs
}

# Read the functional constraints on the built clock tree
proc eco::read_constraints {} {
  set ::clock_tree_built 1
  flow::read_sdc_checked [flow::setting FLOW_SDC] $::mode
  set_propagated_clock [all_clocks]
  flow::set_rc
  set_dont_use $::dont_use
}

# Nets named in a file, one a line, where a name that the design lacks fails
proc eco::read_nets {path} {
  set block [ord::get_db_block]
  set stream [open $path]
  set nets {}
  foreach name [split [read -nonewline $stream] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      flow::fail "net $name of $path is not in the design"
    } else {
      lappend nets $net
    }
  }
  close $stream
  return $nets
}

# Nets that the markers of a detailed route report name
proc eco::marker_nets {report} {
  set block [ord::get_db_block]
  set names {}
  set stream [open $report]
  foreach source [regexp -all -inline -line {^\s*srcs:.*$} [read $stream]] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $source] {
      dict set names $name 1
    }
  }
  close $stream
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Every wire shape of each net, as one sorted list a net
proc eco::wire_signatures {nets} {
  set signatures {}
  set shape [odb::dbShape]
  foreach net $nets {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes "[$via getName] [$shape xMin] [$shape yMin]"
        } else {
          lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
    dict set signatures [$net getName] [lsort $shapes]
  }
  return $signatures
}

# Fail on each net whose wires differ from the signatures taken before
proc eco::check_wires_kept {signatures what} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name shapes} $signatures {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict get [eco::wire_signatures [list $net]] $name] ne $shapes} {
      flow::fail "$what $name lost or changed wires"
      incr moved
    }
  }
  puts "eco: [expr {[dict size $signatures] - $moved}] of [dict size $signatures] $what wire(s) unchanged"
}

# Print and record the stage's wall time
proc eco::report_run_time {started} {
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  flow::write_metric run_time_s [format %.1f $seconds]
  puts "eco: stage $flow::stage took [format %.1f $seconds] s"
}

# Route some nets again with every other net held as routed, and check the result
# A new or moved cell can stand under a held net's wire, which then shuts in its pins. Held nets with metal below M4
# over such cells are therefore let go before the route. After it, each held net that a marker names or that has metal
# within a micron of one is let go, and the route is repeated. Clock trunks are never let go. Returns the nets that were
# let go.
proc eco::route_nets {changed cells guides} {
  set block [ord::get_db_block]
  set trunk_layers [split $::clock_trunk_layers -]
  set trunks [concat [flow::trunk_nets clk] [flow::trunk_nets hclk]]

  # Destroy the wires of the changed nets and route them globally on the earlier guides
  eco::read_kept_guides $guides
  global_route -start_incremental
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  write_guides [file join $flow::stage_dir route.guide]

  # Hold the other nets as special nets, and guard the clock trunks at their rule's spacing
  # The router otherwise moves neighbours and trunks to make way.
  set free {}
  foreach net $changed {
    dict set free [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $free [$net getName]]} {
      lappend held $net
    }
  }
  set held_trunks {}
  foreach net $trunks {
    if {![dict exists $free [$net getName]]} {
      lappend held_trunks $net
    }
  }
  set released [eco::nets_near [lmap inst $cells {flow::box_of $inst}] $held $held_trunks {M1 M2 M3} 0.3]
  foreach net $released {
    dict set free [$net getName] 1
  }
  set held [lmap net $held {expr {[dict exists $free [$net getName]] ? [continue] : $net}}]
  set held_wires [eco::wire_signatures $held]
  puts "eco: [llength $changed] net(s) to route, [llength $released] over the [llength $cells] changed cell(s) let go,\
    [llength $held] held, [llength $held_trunks] of them clock trunks"

  # Route in detail and count the markers without the guards, letting go of held nets in the way
  set report [file join $flow::stage_dir violations.rpt]
  set release_rounds 6
  for {set round 1} {$round <= $release_rounds} {incr round} {
    foreach net $held {
      $net setSpecial
    }
    set guards [flow::guard_trunks $held_trunks $trunk_layers]
    flow::detailed_route_markers [file join $flow::stage_dir guarded.rpt] M7
    foreach guard $guards {
      odb::dbObstruction_destroy $guard
    }
    foreach net $held {
      $net clearSpecial
    }
    set markers [flow::count_markers $report M7]
    if {$markers == 0} {
      break
    }
    set blocking [eco::nets_near [eco::marker_boxes $report] $held $held_trunks {M1 M2 M3 M4 M5} 1.0]
    foreach net [eco::marker_nets $report] {
      if {![dict exists $free [$net getName]] && $net ni $held_trunks && $net ni $blocking} {
        lappend blocking $net
      }
    }
    if {$blocking eq ""} {
      break
    }
    foreach net $blocking {
      lappend released $net
      dict set free [$net getName] 1
      dict unset held_wires [$net getName]
    }
    set held [lmap net $held {expr {[dict exists $free [$net getName]] ? [continue] : $net}}]
    puts "eco: round $round left $markers violation(s), [llength $blocking] held net(s) in them let go"
  }
  if {$markers > 0} {
    flow::fail "the router left $markers violation(s), listed in $report"
  }
  flow::write_metric router_violations $markers

  # Check that the held nets kept every shape, and that no trunk pin jogs or joins below M6
  eco::check_wires_kept $held_wires "held net"
  set jogged [flow::jogged_clock_cells {clk hclk} M6 0.139]
  set joined [flow::joined_clock_cells {clk hclk} M6]
  if {$jogged ne "" || $joined ne ""} {
    flow::fail "trunk pins jog or join below M6 at [lmap inst [concat $jogged $joined] {$inst getName}]"
  }
  if {[flow::hook wiring_check] && $::wiring_faults > 0} {
    flow::fail "$::wiring_faults open(s) or loose end(s) in the wiring"
  }
  return $released
}

# Read the guides of the nets that the design still holds
# The reader stops at a net that the patch removed, so the guides are first copied without such nets.
proc eco::read_kept_guides {path} {
  set block [ord::get_db_block]
  set kept [file join $flow::stage_dir kept.guide]
  set source [open $path]
  set target [open $kept w]
  set keep 1
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
      set keep [expr {[$block findNet $line] ne "NULL"}]
      incr dropped [expr {!$keep}]
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  read_guides $kept
  puts "eco: read the guides of $path without the $dropped net(s) that the design no longer holds"
}

# Held nets other than the trunks with metal on some layers within a margin of some boxes
proc eco::nets_near {boxes held trunks layers margin} {
  set grow [expr {round($margin * [flow::dbu])}]
  set bucket [expr {2 * [flow::dbu]}]
  set buckets {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set box [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    for {set bx [expr {[lindex $box 0] / $bucket}]} {$bx <= [lindex $box 2] / $bucket} {incr bx} {
      for {set by [expr {[lindex $box 1] / $bucket}]} {$by <= [lindex $box 3] / $bucket} {incr by} {
        dict lappend buckets "$bx $by" $box
      }
    }
  }
  set found {}
  foreach net $held {
    if {$net in $trunks} {
      continue
    }
    foreach shape [flow::net_layer_boxes $net $layers] {
      lassign $shape layer x1 y1 x2 y2
      set near 0
      for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket && !$near} {incr bx} {
        for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket && !$near} {incr by} {
          if {[dict exists $buckets "$bx $by"] && [flow::boxes_near [dict get $buckets "$bx $by"] [list $x1 $y1 $x2 $y2] 0] ne ""} {
            set near 1
          }
        }
      }
      if {$near} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Boxes of the markers of a detailed route report, in database units
proc eco::marker_boxes {report} {
  set dbu [flow::dbu]
  set stream [open $report]
  set boxes {}
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $stream]] {
    lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
  close $stream
  return $boxes
}

# Cells named in a file, one a line, where a name that the design lacks fails
proc eco::read_cells {path} {
  set block [ord::get_db_block]
  set stream [open $path]
  set cells {}
  foreach name [split [read -nonewline $stream] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flow::fail "cell $name of $path is not in the design"
    } else {
      lappend cells $inst
    }
  }
  close $stream
  return $cells
}

# Repair slew, load and fanout with the test controls freed, keeping a margin in percent of each limit
proc eco::repair_limits {controls level margin} {
  unset_case_analysis $controls
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis $level $controls
}

# Write cells, one name a line
proc eco::write_cells {cells path} {
  set stream [open $path w]
  foreach inst $cells {
    puts $stream [$inst getName]
  }
  close $stream
}

# Write nets, one name a line
proc eco::write_nets {nets path} {
  set stream [open $path w]
  foreach net $nets {
    puts $stream [$net getName]
  }
  close $stream
}

# Load a stage's database with the views, the constraints and the routing settings
proc eco::load {stage} {
  eco::read_views
  flow::load $stage
  eco::read_constraints
  set_routing_layers -signal $::route_layers -clock $::clock_trunk_layers
  foreach {layers adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set ::trunk_nets [concat [flow::trunk_nets clk] [flow::trunk_nets hclk]]
  flow::hook clock_trunks
}

# Pins of each net, with each pin's cell, master and place, so that a moved or resized cell changes its nets
proc eco::net_pins {nets} {
  set pins {}
  foreach net $nets {
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                      [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend list [list PIN [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Nets that are new or whose pins differ from an earlier note of them
proc eco::changed_nets {before} {
  set changed {}
  set now [eco::net_pins [[ord::get_db_block] getNets]]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $now $name]} {
      lappend changed $net
    }
  }
  return $changed
}

# Nets that an antenna report names
proc eco::antenna_nets {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set nets {}
  foreach {- name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  close $stream
  return $nets
}

# Trunks that stand nearer to another trunk than their rules' spacing on some layers
# The router can land a trunk's via a track from another trunk, at the layer's own spacing, and counts no marker for
# it. Shapes are compared within buckets of a few um, at their Euclidean distance where they only meet at a corner.
# Returns each crowded pair once as {net other layer distance_um}.
proc eco::crowded_trunks {nets layers} {
  set tech [ord::get_db_tech]
  set bucket [expr {2 * [flow::dbu]}]
  set spacing {}
  set buckets {}
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    foreach layer $layers {
      set tech_layer [$tech findLayer $layer]
      set value [$tech_layer getSpacing]
      if {$rule ne "NULL" && [$rule getLayerRule $tech_layer] ne "NULL"} {
        set value [expr {max($value, [[$rule getLayerRule $tech_layer] getSpacing])}]
      }
      dict set spacing [$net getName] $layer $value
    }
    foreach box [flow::net_layer_boxes $net $layers] {
      lassign $box layer x1 y1 x2 y2
      for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
        for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
          dict lappend buckets "$layer $bx $by" [list $net $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  set pairs {}
  dict for {key shapes} $buckets {
    set layer [lindex $key 0]
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $shapes $i] net ax1 ay1 ax2 ay2
      set need [dict get $spacing [$net getName] $layer]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] other bx1 by1 bx2 by2
        if {$other eq $net} {
          continue
        }
        set rule_spacing [expr {max($need, [dict get $spacing [$other getName] $layer])}]
        set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
        set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
        set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {$distance < $rule_spacing} {
          set names [lsort [list [$net getName] [$other getName]]]
          if {![dict exists $pairs "$names $layer"] || $distance < [lindex [dict get $pairs "$names $layer"] end]} {
            dict set pairs "$names $layer" [list $net $other $layer $distance]
          }
        }
      }
    }
  }
  set crowded {}
  foreach entry [dict values $pairs] {
    lassign $entry net other layer distance
    lappend crowded [list $net $other $layer [flow::um $distance]]
  }
  return $crowded
}

# Master and place of every cell
proc eco::cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Clock cells of both clocks, by name
proc eco::clock_cells {} {
  set names {}
  foreach inst [dict keys [flow::clock_cell_pins {clk hclk}]] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Repair slew and load, then the ends that fail setup in either mode and hold in either mode
# Only ends under the margins are repaired, and in place where the router's own hooks allow, so that the base's cells
# keep their sites wherever the patch costs nothing. The new scan links are timed only in shift, so hold is repaired
# there too.
proc eco::repair_failing {setup_margin hold_margin limit_margin} {
  set test_controls [get_ports {scan_en test_mode}]
  set test_level [expr {$::mode eq "shift"}]
  set ::repair_margin $setup_margin
  set ::hold_margin $hold_margin
  eco::repair_limits $test_controls $test_level $limit_margin
  if {![flow::hook eco_setup_repair]} {
    repair_timing -setup -setup_margin $setup_margin
  }
  flow::repair_shift_setup [flow::setting FLOW_SDC] $::mode $::setup_margin
  foreach timing_mode [list $::mode shift] {
    flow::read_sdc_checked [flow::setting FLOW_SDC] $timing_mode
    if {![flow::hook eco_hold_repair]} {
      repair_timing -hold -hold_margin $hold_margin -setup_margin $::setup_margin
    }
  }
  flow::read_sdc_checked [flow::setting FLOW_SDC] $::mode
  eco::repair_limits $test_controls $test_level $limit_margin
}

# Legalize the new and resized cells with every other cell locked
proc eco::legalize {before} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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
}

# Print each cell that a repair resized, moved or removed, and each it added, and add them to a list
# A touched clock cell fails, since the clock tree is frozen. Returns the new, resized and moved cells.
proc eco::list_touched {before clock_cells listing} {
  set block [ord::get_db_block]
  set stream [open $listing a]
  set counts {added 0 resized 0 moved 0 removed 0}
  set touched {}
  dict for {name was} $before {
    lassign $was master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set line "removed $name $master"
    } else {
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {$now eq $was} {
        continue
      }
      lappend touched $inst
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
    if {![dict exists $before [$inst getName]]} {
      dict incr counts added
      lappend touched $inst
      puts $stream "added [$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $stream
  puts "eco: [dict get $counts added] cell(s) added, [dict get $counts resized] resized, [dict get $counts moved]\
    moved and [dict get $counts removed] removed, listed in $listing"
  return $touched
}

# Pins over a slew, capacitance or fanout limit, and the worst setup and hold slack
# The pins of the clock network are left out, since the clock tree is frozen and no repair may mend them.
proc eco::misses {report clock_cells} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set stream [open $report]
  set over 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} [string trim $line] -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || (![get_property $pin is_register_clock]
                         && ![dict exists $clock_cells [get_full_name [get_cells -of_objects $pin]]])} {
        incr over
      }
    }
  }
  close $stream
  return [list $over [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
