# Routing procedures

# Decap and filler cells of every threshold flavour, largest first
# Each flavour needs fill of its own implant beside it.
proc flow::filler_masters {} {
  set fillers {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  return $fillers
}

# Route in detail from M2 up to a layer and count the markers left
proc flow::detailed_route_markers {report top_layer} {
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  set markers 0
  if {[file exists $report]} {
    set stream [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  puts "flow: detailed route left $markers violation(s), listed in $report"
  return $markers
}

# Route globally and count the gcells left over capacity
# The router keeps the markers of an earlier route when a later one leaves none, so they are cleared first.
proc flow::global_route_overflow {report iterations} {
  set block [ord::get_db_block]
  set old [$block findMarkerCategory "Global route"]
  if {$old ne "NULL"} {
    odb::dbMarkerCategory_destroy $old
  }
  file delete -force $report
  global_route -congestion_report_file $report -allow_congestion -congestion_iterations $iterations -verbose
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    return [$category getMarkerCount]
  }

  # Count the report's entries where the markers are kept under another name
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# Repair setup in the shift mode, then read the given mode's constraints again
# The shift mode times the scan chains at their own budgets and the resets, which test_mode takes past the
# synchronizers, at the shift period. Reading the other mode's constraints over the first replaces every one.
# The repair there may not size down or change thresholds, because with the slow shift clock it would otherwise
# make cells slower everywhere for area and leave the functional mode short.
proc flow::repair_shift_setup {sdc mode margin} {
  flow::read_sdc_checked $sdc shift
  repair_timing -setup -setup_margin $margin -skip_size_down -skip_vt_swap
  flow::read_sdc_checked $sdc $mode
}

# Sum the guides of each layer inside a region as a share of the region's tracks
proc flow::guide_demand {guide_file regions} {
  set tech [ord::get_db_tech]
  set dbu [flow::dbu]
  set lengths {}
  set stream [open $guide_file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 5} {
      continue
    }
    lassign $line x1 y1 x2 y2 layer
    dict for {region box} $regions {
      lassign $box rx1 ry1 rx2 ry2
      set dx [expr {min($x2, $rx2) - max($x1, $rx1)}]
      set dy [expr {min($y2, $ry2) - max($y1, $ry1)}]
      if {$dx <= 0 || $dy <= 0} {
        continue
      }
      set direction [[$tech findLayer $layer] getDirection]
      dict incr lengths "$region $layer" [expr {$direction eq "HORIZONTAL" ? $dx : $dy}]
    }
  }
  close $stream
  set rows {}
  dict for {key length} $lengths {
    lassign $key region layer
    lassign [dict get $regions $region] rx1 ry1 rx2 ry2
    set tech_layer [$tech findLayer $layer]
    set pitch [$tech_layer getPitch]
    set across [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? $ry2 - $ry1 : $rx2 - $rx1}]
    set along [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? $rx2 - $rx1 : $ry2 - $ry1}]
    set tracks [expr {double($across) / $pitch}]
    lappend rows [list $region $layer [expr {double($length) / $dbu}] [expr {100.0 * $length / ($tracks * $along)}]]
  }
  return $rows
}

# Clock cells whose pins a route below the trunk layers joins to another cell's pin
# Where two pins of a trunk net share a cell of the global route, the router may join them there on M2 to M5
# instead of rising to the trunks. The load of every such join is returned.
proc flow::joined_clock_cells {ports layer} {
  set lowest [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  set found {}
  set shape [odb::dbShape]
  foreach port $ports {
    foreach net [flow::trunk_nets $port] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }

      # Collect the pieces below the trunk layers, with the vias between them
      set pieces {}
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set level [[$via getTopLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level < $lowest} {
          lappend pieces [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }

      # Group the touching pieces and find the cells whose pins each group reaches
      set group_of {}
      for {set first 0} {$first < [llength $pieces]} {incr first} {
        if {[dict exists $group_of $first]} {
          continue
        }
        dict set group_of $first $first
        set queue [list $first]
        set members {}
        while {$queue ne ""} {
          set index [lindex $queue end]
          set queue [lrange $queue 0 end-1]
          lappend members [lindex $pieces $index]
          for {set other 0} {$other < [llength $pieces]} {incr other} {
            if {![dict exists $group_of $other]
                && [flow::boxes_near [list [lindex $pieces $other]] [lindex $pieces $index] 1] ne ""} {
              dict set group_of $other $first
              lappend queue $other
            }
          }
        }
        set cells {}
        set loads {}
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock] || [flow::boxes_near $members [flow::box_of $iterm] 1] eq ""} {
            continue
          }
          dict set cells $inst 1
          if {![$iterm isOutputSignal]} {
            lappend loads $inst
          }
        }
        if {[dict size $cells] > 1 && $loads ne ""} {
          dict set found [lindex $loads 0] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Trunk nets of some clocks in two halves by the parity of their depth below the port
# A clock cell's input and output trunks then always fall in different halves.
proc flow::trunk_halves {ports} {
  set block [ord::get_db_block]
  set halves {0 {} 1 {}}
  foreach port $ports {
    set depths {}
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {$queue ne ""} {
      lassign [lindex $queue 0] net depth
      set queue [lrange $queue 1 end]
      if {[dict exists $depths $net]} {
        continue
      }
      dict set depths $net $depth
      foreach iterm [$net getITerms] {
        set output [expr {[$iterm isOutputSignal] ? "" : [flow::clock_cell_output $iterm]}]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
    foreach net [flow::trunk_nets $port] {
      dict lappend halves [expr {[dict get $depths $net] % 2}] $net
    }
  }
  return $halves
}

# Pin boxes of some nets on cells and ports, hardened blocks left out
proc flow::net_pin_boxes {nets} {
  set boxes {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend boxes [flow::box_of $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Windows of pin-via reach round some pins, each cut back before the midline to any other of the given pins
# A window that stops a wall's half short of the midline keeps the pieces of one pin's stack out of its neighbour's
# window, so no piece inside a window lies farther than the reach from its own pin.
proc flow::via_reach_windows {pins others reach wall} {
  set grow [expr {round($reach * [flow::dbu])}]
  set half [expr {round($wall * [flow::dbu] / 2.0)}]
  set windows {}
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    set wx1 [expr {$px1 - $grow}]
    set wy1 [expr {$py1 - $grow}]
    set wx2 [expr {$px2 + $grow}]
    set wy2 [expr {$py2 + $grow}]
    foreach other [flow::boxes_near $others $pin [expr {2 * $grow}]] {
      lassign $other qx1 qy1 qx2 qy2
      if {$other eq $pin} {
        continue
      }
      set gap_x [expr {max($qx1 - $px2, $px1 - $qx2)}]
      set gap_y [expr {max($qy1 - $py2, $py1 - $qy2)}]
      if {$gap_x >= $gap_y && $qx1 >= $px2} {
        set wx2 [expr {min($wx2, ($px2 + $qx1) / 2 - $half)}]
      } elseif {$gap_x >= $gap_y} {
        set wx1 [expr {max($wx1, ($qx2 + $px1) / 2 + $half)}]
      } elseif {$qy1 >= $py2} {
        set wy2 [expr {min($wy2, ($py2 + $qy1) / 2 - $half)}]
      } else {
        set wy1 [expr {max($wy1, ($qy2 + $py1) / 2 + $half)}]
      }
    }
    lappend windows [list $wx1 $wy1 $wx2 $wy2]
  }
  return $windows
}

# Obstruct some layers over the whole die outside the given windows, in bands between the windows' edges
proc flow::obstruct_outside {windows layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set obstructions {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set y1 [lindex $edges $index]
    set y2 [lindex $edges [expr {$index + 1}]]
    set open {}
    foreach window $windows {
      if {[lindex $window 1] < $y2 && [lindex $window 3] > $y1} {
        lappend open [list [lindex $window 0] [lindex $window 2]]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $open] {
      lassign $span open_x1 open_x2
      if {$open_x1 > $x} {
        foreach layer $layers {
          lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x $y1 $open_x1 $y2]
        }
      }
      set x [expr {max($x, $open_x2)}]
    }
    if {$x < [$die xMax]} {
      foreach layer $layers {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x $y1 [$die xMax] $y2]
      }
    }
  }
  return $obstructions
}

# Markers of a detailed route report that name one of the given nets
proc flow::markers_of_nets {report nets} {
  set names {}
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set stream [open $report]
  set count 0
  foreach entry [lrange [regexp -all -inline -line {^\s*srcs:.*$} [read $stream]] 0 end] {
    foreach source [regexp -all -inline {net:\S+} $entry] {
      if {[dict exists $names [string range $source 4 end]]} {
        incr count
        break
      }
    }
  }
  close $stream
  return $count
}

# Metal of a net's routing on some layers, vias' landings included, as boxes with their layer
proc flow::net_layer_boxes {net layers} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      if {$layer in $layers} {
        lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set outline [$via getBBox]
    set origin_x [expr {[$shape xMin] - [$outline xMin]}]
    set origin_y [expr {[$shape yMin] - [$outline yMin]}]
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $layers} {
        lappend boxes [list $layer [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                         [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

# Guard some held trunks with the spacing of their non-default rule while other nets are routed
# The router keeps only the layer's own spacing to a held net's wires. Each trunk shape on the trunk layers therefore
# gets an obstruction over it, grown by what the rule's spacing adds to the spacing that the layer asks of a shape that
# wide, and read by the router at the shape's own width. The router counts the overlap of each trunk with its guard as
# a short that it cannot clear, so the markers are counted again once the guards are gone. Returns the guards.
proc flow::guard_trunks {nets layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set guards {}
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      flow::fail "trunk [$net getName] has no non-default rule to guard"
      continue
    }
    foreach box [flow::net_layer_boxes $net $layers] {
      lassign $box layer x1 y1 x2 y2
      set tech_layer [$tech findLayer $layer]
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      set grow [expr {[[$rule getLayerRule $tech_layer] getSpacing] - [$tech_layer getSpacing $width]}]
      if {$grow <= 0} {
        continue
      }
      set guard [odb::dbObstruction_create $block $tech_layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
                   [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
      $guard setEffectiveWidth $width
      lappend guards $guard
    }
  }
  puts "flow: [llength $guards] trunk shape(s) on [join $layers ,] guarded with their rule's spacing"
  return $guards
}

# Count the markers that a route left, once the guards are gone
proc flow::count_markers {report top_layer} {
  detailed_route -check_only -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0
  set markers 0
  if {[file exists $report]} {
    set stream [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  puts "flow: $markers violation(s) left, listed in $report"
  return $markers
}

# Route the clock trunks of some clocks before every other net, then the others round them
# A clock cell's own output trunk can pass over its input pin on the lowest trunk layer and take the track that the
# input's stack needs, and the router then lands the stack beside it with a jog below the trunk layers. Each trunk pin
# therefore keeps a window of the reach that the trunk layer report allows a pin via, cut back short of the midline to
# any other trunk pin, and the layers below the trunks are closed outside the windows, so no trunk can run there. The
# trunks are routed in two halves by depth, so that a cell's input and output trunks are never routed together and one
# cannot run through the other's window. Each half opens only its own windows, and the second leaves the first half's
# metal below the trunks uncovered, grown by the layer's spacing, so that no obstruction lies over it and no wire of
# the second half can pass beside it. Some layers get wider windows, because a landing there between two crowded pins
# otherwise has no room for its spacing to the obstruction. The other nets wait as special nets. Their port pins
# below the trunks lie under the obstructions, so the router reports markers against them that it cannot clear, and
# these passes count only the markers of the trunks. The other nets are then routed with the trunks held and guarded.
# Returns the markers left once the guards are gone.
proc flow::route_trunks_first {ports below top_layer reach wide_layers wide_room} {
  variable stage_dir
  set block [ord::get_db_block]
  set trunks {}
  foreach port $ports {
    lappend trunks {*}[flow::trunk_nets $port]
  }
  set layers [flow::routing_layers]
  set trunk_layers [lrange $layers [expr {[lsearch -exact $layers [lindex $below end]] + 1}] \
                      [lsearch -exact $layers $top_layer]]
  set trunk_pins [flow::net_pin_boxes $trunks]
  set waiting {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $trunks $net] < 0} {
      $net setSpecial
      lappend waiting $net
    }
  }
  set narrow_layers {}
  foreach layer $below {
    if {$layer ni $wide_layers} {
      lappend narrow_layers $layer
    }
  }
  set window_wall 0.02
  set halves [flow::trunk_halves $ports]
  foreach half {0 1} {
    set resting [dict get $halves [expr {1 - $half}]]
    foreach net $resting {
      $net setSpecial
    }
    set pins [flow::net_pin_boxes [dict get $halves $half]]
    set kept {}
    foreach net $resting {
      foreach box [flow::net_layer_boxes $net $below] {
        lassign $box layer x1 y1 x2 y2
        set margin [[[ord::get_db_tech] findLayer $layer] getSpacing]
        lappend kept [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
      }
    }
    set windows [concat [flow::via_reach_windows $pins $trunk_pins $reach $window_wall] $kept]
    set obstructions [flow::obstruct_outside $windows $narrow_layers]
    if {$wide_layers ne ""} {
      set windows [concat [flow::via_reach_windows $pins $trunk_pins [expr {$reach + $wide_room}] $window_wall] $kept]
      lappend obstructions {*}[flow::obstruct_outside $windows $wide_layers]
    }
    puts "flow: trunk half $half, [llength [dict get $halves $half]] net(s) in [llength $windows] window(s)"

    # Keep the routed half's trunks at their rule's spacing from the half that is routed now
    set guards [flow::guard_trunks $resting $trunk_layers]
    set report [file join $stage_dir trunks_$half.rpt]
    flow::detailed_route_markers $report $top_layer
    puts "flow: [flow::markers_of_nets $report [dict get $halves $half]] marker(s) on the trunks of half $half"
    foreach obstruction [concat $obstructions $guards] {
      odb::dbObstruction_destroy $obstruction
    }
    foreach net $resting {
      $net clearSpecial
    }
  }

  # Route the other nets round the trunks, which stay as they are while special
  foreach net $trunks {
    $net setSpecial
  }
  set guards [flow::guard_trunks $trunks $trunk_layers]
  foreach net $waiting {
    $net clearSpecial
  }
  flow::detailed_route_markers [file join $stage_dir guarded.rpt] $top_layer
  foreach guard $guards {
    odb::dbObstruction_destroy $guard
  }
  foreach net $trunks {
    $net clearSpecial
  }
  return [flow::count_markers [file join $stage_dir violations.rpt] $top_layer]
}

# Routing layers of the technology from the lowest up
proc flow::routing_layers {} {
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  return $names
}

# Markers of a detailed route report that name at least one net, as against those between fixed shapes alone
proc flow::markers_with_nets {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [llength [regexp -all -inline -line {^\s*srcs:.*net:\S+.*$} [read $stream]]]
  close $stream
  return $count
}

# Nets named by the markers of a violation report
proc flow::violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set stream [open $report]
  foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $stream]] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $stream
  return $nets
}
