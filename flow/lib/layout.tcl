# Clock tree and routing procedures

# Liberty of several corners in one session, each with the macros' views last
proc flow::read_liberty_corners {corners macro_libs} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [flow::liberty_files $corner $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  puts "flow: read the corners $corners"
}

# Clock tree cells are passed through, every other clock pin ends the walk
proc flow::clock_cell_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
    return [$inst findITerm Y]
  }
  return ""
}

# Nets of a clock from its port, each with its kind: trunk (clock cells only) or leaf (a register or macro pin)
proc flow::clock_nets {port} {
  set kinds {}
  dict for {net found} [flow::clock_tree $port] {
    dict set kinds $net [lindex $found 0]
  }
  return $kinds
}

# The same nets, each with its kind and whether a clock gate lies between it and the port
proc flow::clock_tree {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set found {}
  set queue [list [list $start 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if {[dict exists $found $net]} {
      continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set output [flow::clock_cell_output $iterm]
      if {$output eq ""} {
        set kind leaf
      } elseif {[$output getNet] ne "NULL"} {
        set behind [expr {$gated || [string match ICG* [[[$iterm getInst] getMaster] getName]]}]
        lappend queue [list [$output getNet] $behind]
      }
    }
    dict set found $net [list $kind $gated]
  }
  return $found
}

proc flow::trunk_nets {port} {
  set trunks {}
  dict for {net kind} [flow::clock_nets $port] {
    if {$kind eq "trunk"} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Wire length of a net by layer, vias left out
proc flow::wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    dict incr lengths $layer $length
  }
  return $lengths
}

# Report clock wire by layer and kind; returns the trunk wire found outside the allowed layers, in microns
proc flow::report_clock_layers {port allowed report} {
  set totals {}
  dict for {net kind} [flow::clock_nets $port] {
    dict for {layer length} [flow::wire_by_layer $net] {
      dict incr totals "$kind $layer" $length
    }
  }
  set outside 0.0
  set stream [open $report w]
  puts $stream [format "%-6s %-6s %12s" kind layer wire_um]
  foreach key [lsort [dict keys $totals]] {
    lassign $key kind layer
    set length [flow::um [dict get $totals $key]]
    puts $stream [format "%-6s %-6s %12.2f" $kind $layer $length]
    if {$kind eq "trunk" && [lsearch -exact $allowed $layer] < 0} {
      set outside [expr {$outside + $length}]
    }
  }
  puts $stream [format "trunk wire outside %s: %.2f um" [join $allowed ,] $outside]
  close $stream
  puts "flow: clock wire by layer in $report, [format %.2f $outside] um of trunk outside [join $allowed ,]"
  return $outside
}

# Clock latency and skew at the register clock pins, one clock and corner at a time
# A hardened block's clock pin counts with the insertion that its view gives, so the figures hold over the hierarchy.
proc flow::report_clock_tree {corners} {
  variable stage_dir
  set report [file join $stage_dir clock.rpt]
  set stream [open $report w]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach corner $corners {
    foreach clock $clocks {
      with_output_to_variable latency [list report_clock_latency -clocks $clock -scenes $corner -include_internal_latency -digits 1]
      with_output_to_variable skew [list report_clock_skew -clocks $clock -scenes $corner -include_internal_latency -digits 1]
      puts $stream "$corner $clock\n$latency\n$skew"

      # Take the rising edge's figures
      set start [string first "rise -> rise" $latency]
      set stop [string first "fall -> fall" $latency $start]
      set section [string range $latency $start [expr {$stop < 0 ? "end" : $stop}]]
      if {$start >= 0 && [regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\s*\n\s*([-\d.]+) skew} $section -> early late spread]} {
        flow::write_metric clock_latency_${clock}_${corner}_ps "$early $late"
        flow::write_metric clock_skew_${clock}_${corner}_ps $spread
        puts "flow: $corner $clock latency $early to $late ps, skew $spread ps at the registers"
      } else {
        flow::fail "cannot read the latency of $clock at $corner in $report"
      }
    }
  }
  close $stream
}

# Repair slew, load and fanout with the test controls freed
# Case analysis makes scan_en a constant, which has no slew to the timer, so timing repair may thin out its buffer
# tree unseen. Repair therefore runs with the controls freed after every timing repair.
proc flow::repair_limits {controls level} {
  unset_case_analysis $controls
  repair_design
  set_case_analysis $level $controls
}

# Source a step of the tool's own from the hook folder, where the place-and-route tool has one
# Returns whether the hook ran
proc flow::hook {name} {
  set folder [flow::setting FLOW_HOOKS none]
  set path [file join $folder $name.tcl]
  if {$folder eq "none" || ![file exists $path]} {
    puts "flow: no hook $name, so the step is left to the plain commands"
    return 0
  }
  uplevel #0 [list source $path]
  return 1
}

# Supply straps of one layer, as boxes
proc flow::strap_boxes {layer} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
        }
      }
    }
  }
  return $boxes
}

# Routed shapes of some nets that touch one layer, vias included, as boxes with their net
proc flow::wire_boxes {nets layer} {
  set boxes {}
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set touches [expr {$via ne "NULL" && $layer in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
      } else {
        set touches [expr {[[$shape getTechLayer] getName] eq $layer}]
      }
      if {$touches} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
      }
    }
  }
  return $boxes
}

# Whether every pin lies at least the gap away from every box that belongs to none of its own nets
proc flow::pins_clear {iterms boxes gap} {
  set own [lmap iterm $iterms {$iterm getNet}]
  foreach iterm $iterms {
    set pin [$iterm getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 net
      if {$net ne "" && $net in $own} {
        continue
      }
      if {[$pin xMin] < $x2 + $gap && $x1 - $gap < [$pin xMax] && [$pin yMin] < $y2 + $gap && $y1 - $gap < [$pin yMax]} {
        return 0
      }
    }
  }
  return 1
}

proc flow::box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Boxes that come within a distance of a box
proc flow::boxes_near {boxes box distance} {
  lassign $box x1 y1 x2 y2
  set near {}
  foreach other $boxes {
    if {[lindex $other 0] < $x2 + $distance && $x1 - $distance < [lindex $other 2]
        && [lindex $other 1] < $y2 + $distance && $y1 - $distance < [lindex $other 3]} {
      lappend near $other
    }
  }
  return $near
}

# Whether a cell fits in one row at a new origin, with its padding clear of the fixed cells and the other held cells
# Two padded cells need the padding of both between them.
proc flow::cell_fits {inst x y pad rows obstacles held} {
  set master [$inst getMaster]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set in_row 0
  foreach row $rows {
    lassign $row row_x1 row_y1 row_x2 row_y2
    if {$y == $row_y1 && $y2 <= $row_y2 && $x >= $row_x1 && $x2 <= $row_x2} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach box $obstacles {
    lassign $box box_x1 box_y1 box_x2 box_y2
    if {$x - $pad < $box_x2 && $box_x1 < $x2 + $pad && $y < $box_y2 && $box_y1 < $y2} {
      return 0
    }
  }
  foreach other $held {
    set box [$other getBBox]
    if {$other ne $inst && $x - 2 * $pad < [$box xMax] && [$box xMin] < $x2 + 2 * $pad && $y < [$box yMax] && [$box yMin] < $y2} {
      return 0
    }
  }
  return 1
}

# Trunk pins of the other clock cells near a box, as boxes with their nets
proc flow::trunk_pin_boxes {pins inst box distance} {
  set boxes {}
  dict for {other iterms} $pins {
    if {$other eq $inst || [flow::boxes_near [list [flow::box_of $other]] $box [expr {$distance + 2000}]] eq ""} {
      continue
    }
    foreach iterm $iterms {
      lappend boxes [list {*}[flow::box_of $iterm] [$iterm getNet]]
    }
  }
  return $boxes
}

# Move clock cells so that their trunk pins lie clear of the supply straps below the trunks
# A via stack from a pin near a strap has no room to rise beside it, so the router lands it to one side and jogs on a
# layer below the trunk layers. The layers given are those whose straps the stacks pass, up to the lowest trunk layer.
# Each such cell moves to the nearest place where every trunk pin is the margin clear of those straps and of the other
# trunk nets' routed wires there. Given a list of cells, only those move. Given a pin gap, a cell also moves while a
# trunk pin of another net on another clock cell lies within that gap of its own trunk pins. All clock cells are locked
# while the other cells legalize, so that none is pushed back.
proc flow::clear_clock_pins_of_straps {ports layers margin padding {cells {}} {pin_gap 0}} {
  set block [ord::get_db_block]
  set gap [expr {round($margin * [flow::dbu])}]
  set straps {}
  foreach layer $layers {
    lappend straps {*}[flow::strap_boxes $layer]
  }
  if {$straps eq ""} {
    flow::fail "no supply strap on [join $layers ,] to clear the clock pins of"
    return
  }

  # Collect the trunk pins of each clock cell and the trunk wires on the layers
  set pins {}
  set trunks {}
  foreach port $ports {
    foreach net [flow::trunk_nets $port] {
      lappend trunks $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
          dict lappend pins $inst $iterm
        }
      }
    }
  }
  set keep_out $straps
  foreach layer $layers {
    lappend keep_out {*}[flow::wire_boxes $trunks $layer]
  }

  # Collect the rows and what a cell must not overlap
  set rows {}
  set orient_at {}
  foreach row [$block getRows] {
    lappend rows [flow::box_of $row]
    dict set orient_at [lindex $rows end 1] [$row getOrient]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set pad [expr {$padding * $site_width}]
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

  # List the shifts by distance, up to 20 sites along a row and 4 rows across
  set shifts {}
  for {set sites -20} {$sites <= 20} {incr sites} {
    for {set rows_across -4} {$rows_across <= 4} {incr rows_across} {
      set dx [expr {$sites * $site_width}]
      set dy [expr {$rows_across * $row_height}]
      if {$dx != 0 || $dy != 0} {
        lappend shifts [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
  }
  set shifts [lsort -integer -index 0 $shifts]
  set distance [expr {max(20 * $site_width, 4 * $row_height) + $gap + 2 * $pad}]

  # Try the nearest places first
  set held [dict keys $pins]
  set candidates $held
  if {$cells ne ""} {
    set candidates {}
    foreach inst $cells {
      if {[dict exists $pins $inst]} {
        lappend candidates $inst
      }
    }
  }
  set moved 0
  set apart [expr {round($pin_gap * [flow::dbu])}]
  foreach inst $candidates {
    set iterms [dict get $pins $inst]
    if {$cells eq "" && [flow::pins_clear $iterms $straps $gap]
        && ($apart == 0 || [flow::pins_clear $iterms [flow::trunk_pin_boxes $pins $inst [flow::box_of $inst] $apart] $apart])} {
      continue
    }
    set here [flow::box_of $inst]
    set local_rows [flow::boxes_near $rows $here $distance]
    set local_obstacles [flow::boxes_near $obstacles $here $distance]
    set local_keep_out [flow::boxes_near $keep_out $here $distance]
    set local_held {}
    foreach other $held {
      if {[flow::boxes_near [list [flow::box_of $other]] $here $distance] ne ""} {
        lappend local_held $other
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
      if {![dict exists $orient_at $new_y]
          || ![flow::cell_fits $inst $new_x $new_y $pad $local_rows $local_obstacles $local_held]} {
        continue
      }
      set new_orient [lindex [dict get {R0 {R0 MY} MX {MX R180}} [dict get $orient_at $new_y]] $mirrored]
      $inst setOrient $new_orient
      $inst setLocation $new_x $new_y
      if {[flow::pins_clear $iterms $local_keep_out $gap]
          && ($apart == 0 || [flow::pins_clear $iterms [flow::trunk_pin_boxes $pins $inst [flow::box_of $inst] $apart] $apart])} {
        set placed 1
        incr moved
        puts "flow: moved [$inst getName] by [format %.3f [flow::um $dx]] [format %.3f [flow::um $dy]] um"
        break
      }
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    if {!$placed} {
      puts "flow: found no clear place for [$inst getName]"
    }
  }

  # Legalize the other cells around the held clock cells
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Count the pins still near a strap
  set near {}
  dict for {inst iterms} $pins {
    if {![flow::pins_clear $iterms $straps $gap]} {
      lappend near [$inst getName]
    }
  }
  puts "flow: moved $moved of [llength $candidates] clock cell(s) to keep their trunk pins [format %.2f $margin] um clear on [join $layers ,]"
  if {$near ne ""} {
    flow::fail "[llength $near] clock cell(s) keep a trunk pin near a strap on [join $layers ,]: [lrange $near 0 9]"
  }
  return $moved
}

# Clock cells whose routed pin vias leave the trunk layers
# A trunk net's wire below the lowest trunk layer counts as a pin via while it stays within the reach of the pin it
# serves, a port included. The cell of the nearest pin is returned for every piece that reaches farther.
proc flow::jogged_clock_cells {ports layer reach} {
  set lowest [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  set limit [expr {round($reach * [flow::dbu])}]
  set found {}
  set shape [odb::dbShape]
  foreach port $ports {
    foreach net [flow::trunk_nets $port] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }

      # Collect the pin boxes, each with its cell, none for a port
      set pins {}
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
          }
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
          set box [$iterm getBBox]
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
        }
      }

      # Measure each low piece from its nearest pin
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $lowest} {
          continue
        }
        set least ""
        foreach pin $pins {
          lassign $pin x1 y1 x2 y2 inst
          set beyond [expr {max($x1 - [$shape xMin], [$shape xMax] - $x2, $y1 - [$shape yMin], [$shape yMax] - $y2, 0)}]
          if {$least eq "" || $beyond < $least} {
            set least $beyond
            set nearest $inst
          }
        }
        if {$least ne "" && $least > $limit && $nearest ne ""} {
          dict set found $nearest 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Placement of every cell, to find the cells that a later legalization moves
proc flow::placement_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places $inst [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Take the wires off every net of a cell that moved since the snapshot, so that the router routes them again
proc flow::unroute_moved {places} {
  set nets {}
  dict for {inst place} $places {
    if {[list {*}[$inst getLocation] [$inst getOrient]] eq $place} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: [dict size $nets] net(s) of moved cells to route again"
  return [dict size $nets]
}
