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
# In shift, test_mode takes rst_n past the synchronizers straight to every register within its 1 ns bound, a path
# that the functional mode does not time. Reading the other mode's constraints over the first replaces every one.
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

# Move each given clock cell to the nearest place that stands apart from the other pins of its trunks
# The distance is one cell of the global route (0.57 um) and a little, so the net takes guides on the trunk layers
# between the pins. The place must keep the cell's trunk pins clear of the straps as well, and the other cells are
# legalized around the held clock cells.
proc flow::spread_clock_cells {cells ports strap_layers margin padding spread} {
  set block [ord::get_db_block]
  set apart [expr {round($spread * [flow::dbu])}]
  set gap [expr {round($margin * [flow::dbu])}]
  set straps {}
  foreach layer $strap_layers {
    lappend straps {*}[flow::strap_boxes $layer]
  }
  set pins {}
  foreach port $ports {
    foreach net [flow::trunk_nets $port] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
          dict lappend pins $inst $iterm
        }
      }
    }
  }
  set held [dict keys $pins]

  # Collect the rows and what a cell must not overlap
  set rows {}
  set orient_at {}
  foreach row [$block getRows] {
    lappend rows [flow::box_of $row]
    dict set orient_at [lindex $rows end 1] [$row getOrient]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set pad [expr {$padding * [$site getWidth]}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lappend obstacles [flow::box_of $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [flow::box_of $blockage]
    }
  }
  set shifts {}
  for {set sites -30} {$sites <= 30} {incr sites} {
    for {set rows_across -4} {$rows_across <= 4} {incr rows_across} {
      set dx [expr {$sites * [$site getWidth]}]
      set dy [expr {$rows_across * [$site getHeight]}]
      if {$dx != 0 || $dy != 0} {
        lappend shifts [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
  }
  set shifts [lsort -integer -index 0 $shifts]

  # Try the nearest places first
  set moved 0
  foreach inst $cells {
    set iterms [dict get $pins $inst]
    set others {}
    foreach iterm $iterms {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others [flow::box_of $other]
        }
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set mirrored [expr {$orient in {MY R180}}]
    set placed 0
    foreach shift $shifts {
      lassign $shift length dx dy
      set new_x [expr {$x + $dx}]
      set new_y [expr {$y + $dy}]
      if {![dict exists $orient_at $new_y] || ![flow::cell_fits $inst $new_x $new_y $pad $rows $obstacles $held]} {
        continue
      }
      $inst setOrient [lindex [dict get {R0 {R0 MY} MX {MX R180}} [dict get $orient_at $new_y]] $mirrored]
      $inst setLocation $new_x $new_y
      set clear [flow::pins_clear $iterms $straps $gap]
      foreach iterm $iterms {
        if {[flow::boxes_near $others [flow::box_of $iterm] $apart] ne ""} {
          set clear 0
        }
      }
      if {$clear} {
        set placed 1
        incr moved
        puts "flow: moved [$inst getName] by [format %.3f [flow::um $dx]] [format %.3f [flow::um $dy]] um"
        break
      }
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    if {!$placed} {
      puts "flow: found no place for [$inst getName] apart from the other pins of its trunks"
    }
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $moved
}

# Trunk pins of the given cells whose pin vias reach farther out of the pin than the reach allows
proc flow::jogged_trunk_pins {cells ports layer reach} {
  set lowest [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  set limit [expr {round($reach * [flow::dbu])}]
  set trunks {}
  foreach port $ports {
    foreach net [flow::trunk_nets $port] {
      dict set trunks $net 1
    }
  }
  set found {}
  set shape [odb::dbShape]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $trunks $net] || [$net getWire] eq "NULL"} {
        continue
      }

      # Measure the low pieces that lie nearer this pin than any other pin of the net
      set own [flow::box_of $iterm]
      set others {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend others [flow::box_of $other]
        }
      }
      set shapes [odb::dbWireShapeItr]
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $lowest} {
          continue
        }
        set least ""
        foreach box [concat [list $own] $others] {
          lassign $box x1 y1 x2 y2
          set beyond [expr {max($x1 - [$shape xMin], [$shape xMax] - $x2, $y1 - [$shape yMin], [$shape yMax] - $y2, 0)}]
          if {$least eq "" || $beyond < $least} {
            set least $beyond
            set nearest $box
          }
        }
        if {$nearest eq $own && $least > $limit} {
          dict set found $iterm 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Route the nets that hold the tracks over some trunk pins around them first, then route the trunks into the room
# A stack jogs where other nets, often a clock gate's own output trunk, already hold the M5 and M6 tracks over its
# pin. Obstructions keep that room while those nets are routed again. The trunks into the pins are routed next, and
# the trunks out of them last, so that a gate's output cannot take the tracks over its own clock pin again.
proc flow::route_trunks_last {pins layers room report top_layer} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grow [expr {round($room * [flow::dbu])}]
  set zones {}
  set steps {inputs {} outputs {}}
  foreach iterm $pins {
    lassign [flow::box_of $iterm] x1 y1 x2 y2
    set zone [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    lappend zones $zone
    set obstructions {}
    foreach layer $layers {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$zone]
    }
    dict lappend steps [expr {[$iterm isOutputSignal] ? "outputs" : "inputs"}] [list [$iterm getNet] $obstructions]
  }

  # Take the wires off every net that crosses the room, the trunks of the pins included
  set crossing {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set bounds [$wire getBBox]
    if {[flow::boxes_near $zones [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] 0] eq ""} {
      continue
    }
    foreach layer $layers {
      foreach box [flow::wire_boxes [list $net] $layer] {
        if {[flow::boxes_near $zones $box 0] ne ""} {
          dict set crossing $net 1
        }
      }
    }
  }
  foreach net [dict keys $crossing] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "flow: [llength $pins] trunk pin(s) kept free while [dict size $crossing] net(s) route round them"
  set markers [flow::detailed_route_markers $report $top_layer]

  # Free the room of each step and route its trunks into it
  dict for {step entries} $steps {
    if {$entries eq ""} {
      continue
    }
    foreach entry $entries {
      lassign $entry net obstructions
      foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "flow: routing the trunks of [llength $entries] $step into their room"
    set markers [flow::detailed_route_markers $report $top_layer]
  }
  return $markers
}

# Order database objects by name
# Their handles name memory addresses, which differ between runs, so a list sorted by handle changes its order.
proc flow::compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}
