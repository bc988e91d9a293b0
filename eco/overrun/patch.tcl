# Overrun patch of the routed top

source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::root flow tone_mapper setup.tcl]
source [file join $flow::root flow scan swap.tcl]
source [file join $flow::root flow scan stitch.tcl]
flow::begin_stage patch
file delete [file join $flow::stage_dir metrics.txt]

namespace eval patch {
  variable placed {}
  variable deferred {}
  variable added {}
  variable flops {}
  variable removed {}
  variable touched {}
}

proc patch::inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  return $inst
}

proc patch::touch {net} {
  variable touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Net of a reference: {cell NAME PIN}, {port NAME} or {new NAME}
proc patch::net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    cell {
      set iterm [[patch::inst $name] findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    port {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    new {
      set net [$block findNet $name]
    }
    default {
      error "patch: unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "patch: no net for $reference"
  }
  return $net
}

proc patch::add_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "patch: net $name exists"
  }
  patch::touch [odb::dbNet_create $block $name]
}

proc patch::add_cell {name master_name} {
  variable added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend added $name
}

proc patch::add_flop {name master_name} {
  variable flops
  patch::add_cell $name $master_name
  lappend flops $name
}

proc patch::connect {name pin reference} {
  variable deferred
  set iterm [[patch::inst $name] findITerm $pin]
  set net [patch::net $reference]
  $iterm connect $net
  patch::touch $net
  if {[lindex $reference 0] ne "new" && [llength [patch::branches $net]] > 1} {
    lappend deferred [list $iterm $net]
  }
}

# Nets that carry a net's signal through plain buffers, the net itself first
proc patch::branches {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
        lappend found $output
      }
    }
  }
  return $found
}

proc patch::rewire {name pin reference} {
  set iterm [[patch::inst $name] findITerm $pin]
  set net [patch::net $reference]
  patch::touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  patch::touch $net
}

proc patch::remove_cell {name} {
  variable removed
  set inst [patch::inst $name]
  foreach iterm [$inst getITerms] {
    patch::touch [$iterm getNet]
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# Remove a register and join its chain neighbours
proc patch::remove_flop {name} {
  set inst [patch::inst $name]
  set previous [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_out_gate_* [$load getName]]} {
      $iterm disconnect
      $iterm connect $previous
      patch::touch $previous
    } else {
      error "patch: $name still drives [$load getName]/$pin"
    }
  }
  patch::remove_cell $name
}

# Nets of a cell, without those of the supplies and of very wide fanout
proc patch::neighbours {inst limit} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend found $cell
      }
    }
  }
  return $found
}

# Move a new cell to the mean of the placed cells it connects to, if it has any
proc patch::to_centre {inst} {
  variable placed
  set points {}
  foreach other [patch::neighbours $inst 40] {
    if {[$other getPlacementStatus] ne "NONE" || [dict exists $placed [$other getName]]} {
      lappend points [patch::centre $other]
    }
  }
  if {[llength $points] == 0} {
    return 0
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  dict set placed [$inst getName] 1
  return 1
}

proc patch::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc patch::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flops of one chain, from its scan input port, through the buffers and inverters of each link
proc patch::chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set next {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [list flop $inst $iterm]
        } elseif {[string match scan_out_gate_* [$inst getName]]} {
          lappend next [list end $inst $iterm]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] != 1} {
      error "patch: chain $chain forks or ends after [llength $flops] flops"
    }
    lassign [lindex $next 0] kind inst iterm
    if {$kind eq "end"} {
      return $flops
    }
    lappend flops [list $inst $iterm]
    set net [[$inst findITerm QN] getNet]
  }
}

# Nearest leaf with room, and its distance
proc patch::nearest_leaf {inst leaves room} {
  set here [patch::centre $inst]
  set best ""
  dict for {net point} $leaves {
    if {[dict get $room $net] <= 0} {
      continue
    }
    set distance [patch::distance $here $point]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "patch: no leaf of the clk tree has room for [$inst getName]"
  }
  return $best
}

proc patch::leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Load the signed-off top with the partition views
set timing_corners {SS_eol FF_eol}
define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  foreach lib [flow::liberty_files $timing_corner [lrange $macro_libs 1 end]] {
    read_liberty -corner $timing_corner $lib
  }
  read_liberty -corner $timing_corner [file join $partition_views tone_partition_$timing_corner.lib]
}
flow::read_kit $macro_lefs
read_db [flow::setting FLOW_BASE]
puts "patch: loaded [flow::setting FLOW_BASE]"
set block [ord::get_db_block]

# Take out the fill, which the later stages place again
remove_fillers

# Lock every start cell and note where it stands
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "patch: [dict size $start] start cells locked"

# Apply the edits of the netlist comparison
source [flow::setting FLOW_EDITS]
foreach name $patch::added {
  puts "patch: added $name ([[[patch::inst $name] getMaster] getName])"
}
foreach entry $patch::removed {
  puts "patch: removed [lindex $entry 0] ([lindex $entry 1])"
}

# Place each new cell at the mean of the cells it connects to, new cells once they have a place
set pending [lmap name $patch::added {patch::inst $name}]
for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
  set waiting {}
  foreach inst $pending {
    if {![patch::to_centre $inst]} {
      lappend waiting $inst
    }
  }
  set pending $waiting
}
if {[llength $pending] > 0} {
  error "patch: [llength $pending] new cell(s) connect to no placed cell, such as [[lindex $pending 0] getName]"
}

# Move each new load of a buffered base net to the nearest branch of its buffer tree
# A few loads a branch keep the tree's slew. A port net has no driving cell, so its loads go to the buffer behind
# its pin, which stays the port's only load.
set branch_loads {}
set moved_loads 0
foreach entry $patch::deferred {
  lassign $entry iterm root
  set here [patch::centre [$iterm getInst]]
  set best ""
  foreach limit {6 -1} {
    foreach net [patch::branches $root] {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      set taken [expr {[dict exists $branch_loads [$net getName]] ? [dict get $branch_loads [$net getName]] : 0}]
      if {$driver eq "" || ($limit >= 0 && $taken >= $limit)} {
        continue
      }
      set distance [patch::distance $here [patch::centre $driver]]
      if {$best eq "" || $distance < $nearest} {
        set best $net
        set nearest $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    set best $root
  }
  dict incr branch_loads [$best getName]
  if {$best ne $root} {
    $iterm disconnect
    $iterm connect $best
    patch::touch $best
    incr moved_loads
  }
}
puts "patch: [llength $patch::deferred] new load(s) of buffered nets, $moved_loads moved to a branch nearer to them"

# Find the leaves of the ungated clk tree that clock flops alone, with their drivers' places and fanouts
set leaves {}
set fanouts {}
dict for {net found} [flow::clock_tree clk] {
  lassign $found kind gated
  if {$kind ne "leaf" || $gated} {
    continue
  }
  set driver ""
  set sinks 0
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set flops_only 0
      }
    }
  }
  if {$flops_only && $driver ne ""} {
    dict set leaves $net [patch::centre $driver]
    dict set fanouts $net $sinks
  }
}
set widest [tcl::mathfunc::max {*}[dict values $fanouts]]
puts "patch: [dict size $leaves] leaf nets of the ungated clk tree clock flops alone, the widest has $widest sinks"

# Clock each new flop from the nearest leaf driver with room, move it beside that driver and legalize
# The flops stand by their leaf drivers and the new gates follow them, because the router's repair can buffer a long
# data net but not a leaf of the clock tree. A leaf takes a few new flops at most, and never more than the widest
# leaf's fanout. The number is lowered until every leaf that takes new flops stays under the target slew on
# placement estimates, with a margin under the 50 ps limit for the extracted wires.
set clock_slew_target 45.0
set start_places {}
foreach name $patch::added {
  set inst [patch::inst $name]
  $inst setPlacementStatus PLACED
  dict set start_places $name [$inst getLocation]
}
global_connect
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
set_propagated_clock [all_clocks]
flow::set_rc
set gates [lmap name $patch::added {
  expr {[lsearch -exact $patch::flops $name] < 0 ? [patch::inst $name] : [continue]}
}]
foreach cap {8 7 6 5 4 3} {
  dict for {name place} $start_places {
    [patch::inst $name] setLocation {*}$place
  }
  set room {}
  dict for {net sinks} $fanouts {
    dict set room $net [expr {min($cap, $widest - $sinks)}]
  }
  set clocked {}
  foreach name $patch::flops {
    set inst [patch::inst $name]
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    lassign [patch::nearest_leaf $inst $leaves $room] net distance
    $clock connect $net
    dict incr room $net -1
    dict set clocked $name [list $net $distance]
    $inst setLocation {*}[dict get $leaves $net]
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $gates {
      patch::to_centre $inst
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set leaf_slews {}
  foreach entry [dict values $clocked] {
    set net [lindex $entry 0]
    if {![dict exists $leaf_slews $net]} {
      dict set leaf_slews $net [patch::leaf_slew $net]
    }
  }
  set worst_slew [tcl::mathfunc::max {*}[dict values $leaf_slews]]
  puts "patch: with $cap new flop(s) a leaf at most, the worst leaf slew is [format %.1f $worst_slew] ps"
  if {$worst_slew <= $clock_slew_target} {
    break
  }
}
if {$worst_slew > $clock_slew_target} {
  flow::fail "the leaves that clock new flops reach [format %.1f $worst_slew] ps, over $clock_slew_target ps"
}
dict for {name entry} $clocked {
  lassign $entry net distance
  patch::touch $net
  puts "patch: $name clocked from [$net getName], [format %.1f [flow::um $distance]] um from where its data put it"
}
dict for {net slew} $leaf_slews {
  set count [llength [lsearch -all -index 0 [dict values $clocked] $net]]
  puts "patch: leaf [$net getName] clocks $count new flop(s), slew [format %.1f $slew] ps"
}
flow::write_metric new_flop_leaf_slew_ps [format %.1f $worst_slew]

# Thread the new flops into the chain link nearest to them, in a short path from the link's driver
if {[llength $patch::flops] > 0} {
  set sum_x 0
  set sum_y 0
  foreach name $patch::flops {
    lassign [patch::centre [patch::inst $name]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / [llength $patch::flops]}] [expr {$sum_y / [llength $patch::flops]}]]
  set best ""
  foreach chain [dict get $scan_domains clk] {
    set flops [patch::chain $chain]
    dict set lengths $chain [llength $flops]
    foreach item $flops {
      lassign $item inst iterm
      set distance [patch::distance $centre [patch::centre $inst]]
      if {$best eq "" || $distance < $nearest} {
        set best [list $chain $inst $iterm]
        set nearest $distance
      }
    }
  }
  lassign $best chain tail link
  set order {}
  set here [patch::centre $tail]
  foreach iterm [[$link getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set here [patch::centre [$iterm getInst]]
    }
  }
  set left [lmap name $patch::flops {patch::inst $name}]
  while {[llength $left] > 0} {
    set index 0
    set closest ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      set distance [patch::distance $here [patch::centre [lindex $left $i]]]
      if {$closest eq "" || $distance < $closest} {
        set closest $distance
        set index $i
      }
    }
    set inst [lindex $left $index]
    lappend order $inst
    set here [patch::centre $inst]
    set left [lreplace $left $index $index]
  }

  # Break the link into the chain's flop and run it through the new flops
  set previous [$link getNet]
  set enable [[$tail findITerm SE] getNet]
  patch::touch $previous
  $link disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [[$inst findITerm QN] getNet]
    patch::touch $previous
  }
  $link connect $previous
  patch::touch $enable
  set length [llength [patch::chain $chain]]
  puts "patch: [llength $order] flop(s) threaded into chain $chain before [$tail getName],\
    [format %.1f [flow::um $nearest]] um from their centre"
  puts "patch: chain $chain holds $length flops, [dict get $lengths $chain] before"
  flow::write_metric scan_chain $chain
  flow::write_metric scan_chain_length $length
}

# Every flop must sit on a chain
set chained 0
dict for {domain chains} $scan_domains {
  foreach chain $chains {
    incr chained [llength [patch::chain $chain]]
  }
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {$chained != $flop_count} {
  flow::fail "[expr {$flop_count - $chained}] of $flop_count top flops are on no chain"
}
puts "patch: $chained of $flop_count top flops on the chains"

# Free the start cells again
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Confirm that no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    puts "patch: start cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  flow::fail "$moved start cell(s) moved"
} else {
  puts "patch: no start cell moved"
}

# Drop nets that the edits left without a pin
set dropped 0
dict for {name _} $patch::touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset patch::touched $name
    odb::dbNet_destroy $net
    incr dropped
  }
}

# Write the lists that the later stages read
set stream [open [file join $flow::stage_dir cells_added.txt] w]
foreach name $patch::added {
  puts $stream "$name [[[patch::inst $name] getMaster] getName]"
}
close $stream
set stream [open [file join $flow::stage_dir cells_removed.txt] w]
foreach entry $patch::removed {
  puts $stream [join $entry]
}
close $stream
set stream [open [file join $flow::stage_dir nets_changed.txt] w]
foreach name [lsort [dict keys $patch::touched]] {
  puts $stream $name
}
close $stream
flow::write_metric cells_added [llength $patch::added]
flow::write_metric flops_added [llength $patch::flops]
flow::write_metric cells_removed [llength $patch::removed]
flow::write_metric cells_moved $moved
puts "patch: [llength $patch::added] cell(s) added ([llength $patch::flops] flops),\
  [llength $patch::removed] removed, $moved start cell(s) moved, [dict size $patch::touched] net(s) changed,\
  $dropped emptied net(s) dropped"

# Check and save
flow::check_supplies
flow::check_macros $macro_orients
flow::stop_on_problems "overrun patch"
flow::save
