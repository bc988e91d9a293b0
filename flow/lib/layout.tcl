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

# Extract the routed wires and time each corner on them, then read the constraints again
# The port delays count from the register nearest the mean clock arrival, which the constraints find as they are
# read. Read before the extraction on the routed partition, they took a register that the clock reached 5.5 ps later
# at FF_eol than the one that sign-off takes after its own extraction, and every hold path from a port read that much
# better than there.
proc flow::time_extracted {corners name mode} {
  variable platform
  variable stage_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner $corners {
    set spef [file join $stage_dir ${name}_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
  flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
  set_propagated_clock [all_clocks]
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

# Clock gate in front of a macro's clock pin
# The gate must drive that pin alone and take its enable from the net on the macro's chip enable, buffers aside.
proc flow::macro_gate {macro} {
  set net [[$macro findITerm clk] getNet]
  if {$net eq "NULL"} {
    flow::fail "[$macro getName] has no clock net"
    return ""
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    flow::fail "[$macro getName] is clocked by no clock gate"
    return ""
  }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    flow::fail "[$gate getName] drives more than [$macro getName]"
    return ""
  }
  set enable [flow::buffered_source [[$gate findITerm ENA] getNet]]
  set chip_enable [flow::buffered_source [[$macro findITerm ce_in] getNet]]
  if {$enable eq "NULL" || $enable ne $chip_enable} {
    flow::fail "[$gate getName] is not enabled by the chip enable of [$macro getName]"
    return ""
  }
  return $gate
}

# Net ahead of any buffers that the repair put on a net
proc flow::buffered_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Size up each clock driver of the given kinds whose net leaves an edge slower than a limit at any of its loads
# The slew repair passes over clock nets, and the tree builder can leave a long trunk net a few ps over the clock
# limit once it is routed.
proc flow::size_clock_drivers {ports limit dont_use {drivers BUF}} {
  set sized 0
  foreach port $ports {
    dict for {net kind} [flow::clock_nets $port] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp "^($drivers)" [[$driver getMaster] getName]]} {
        continue
      }
      set worst 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        foreach edge {rise fall} {
          set slew [get_property $pin slew_max_$edge]
          if {$slew ne "" && $slew > $worst} {
            set worst $slew
          }
        }
      }
      if {$worst <= $limit} {
        continue
      }
      # Take the faster threshold of the same size where no larger one is left, as for a gate at its largest size
      set master [[$driver getMaster] getName]
      set next [flow::next_size $master $dont_use]
      if {$next eq "" && [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL faster]} {
        set next $faster
      }
      if {$next eq ""} {
        puts "clock: [$driver getName] leaves [format %.1f $worst] ps on [$net getName] and has no larger size"
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster $next]
      puts "clock: [$driver getName] leaves [format %.1f $worst] ps on [$net getName], now $next"
      incr sized
    }
  }
  estimate_parasitics -placement
  return $sized
}

# Clock buffers that drive the inputs of leaf drivers
proc flow::leaf_parents {leaf_drivers} {
  set parents {}
  foreach driver $leaf_drivers {
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        dict set parents [$iterm getInst] 1
      }
    }
  }
  return [flow::by_name [dict keys $parents]]
}

# Cell of a list nearest to a pin, by the distance along the axes
proc flow::nearest_cell {cells pin} {
  lassign [$pin getAvgXY] located pin_x pin_y
  set best ""
  foreach cell $cells {
    lassign [$cell getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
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

# Whether every pin lies at least the gap away from every box that is not on its own net
proc flow::pins_clear {iterms boxes gap} {
  foreach iterm $iterms {
    set own [$iterm getNet]
    set pin [$iterm getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 net
      if {$net ne "" && $net eq $own} {
        continue
      }
      if {[$pin xMin] < $x2 + $gap && $x1 - $gap < [$pin xMax] && [$pin yMin] < $y2 + $gap && $y1 - $gap < [$pin yMax]} {
        return 0
      }
    }
  }
  return 1
}

# Whether every pin lies the gap away from every box of another net, and the net gap away from those of its own net
proc flow::pins_apart {iterms boxes gap net_gap} {
  foreach iterm $iterms {
    set own [$iterm getNet]
    set pin [$iterm getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 net
      set room [expr {$net eq $own ? $net_gap : $gap}]
      if {[$pin xMin] < $x2 + $room && $x1 - $room < [$pin xMax] && [$pin yMin] < $y2 + $room && $y1 - $room < [$pin yMax]} {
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

# Trunk pins of the clock cells of some clocks, by cell
proc flow::clock_cell_pins {ports} {
  set pins {}
  foreach port $ports {
    foreach net [flow::trunk_nets $port] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
          dict lappend pins $inst $iterm
        }
      }
    }
  }
  return $pins
}

proc flow::by_name {objects} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
}

# Lock or free the clock cells of some clocks, so that legalization and repair leave them where they stand
proc flow::hold_clock_cells {ports status} {
  set count 0
  foreach inst [dict keys [flow::clock_cell_pins $ports]] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  puts "flow: $count clock cell(s) [string tolower $status]"
}

# Place the clock cells of some clocks on sites of their own, before the other cells are legalized
# A trunk pin's via stack cannot rise beside a strap or beside another trunk's pin stack, and the router then lands it
# to one side with a jog below the trunk layers. The route also keeps each stack inside a window that ends halfway to
# the next trunk pin, and a landing there needs the layer's minimum area. Each clock cell therefore takes the nearest
# site, in its row's orientation, where every trunk pin lies the margin clear of the straps on the given layers and
# the pin gap clear of the trunk pins of every other clock cell, the net gap clear of those on its own nets, and where
# the cell with its padding keeps clear of the padding of the fixed cells, the blockages and the clock cells placed
# before it. Two pins of one net in a cell of the global route get no guide up to the trunks there, and the router
# then joins them below the trunk layers. The cells are then locked, and the others are legalized around them.
proc flow::place_clock_cells {ports layers margin pin_gap net_gap padding} {
  set block [ord::get_db_block]
  set dbu [flow::dbu]
  set gap [expr {round($margin * $dbu)}]
  set apart [expr {round($pin_gap * $dbu)}]
  set net_apart [expr {round($net_gap * $dbu)}]
  set straps {}
  foreach layer $layers {
    lappend straps {*}[flow::strap_boxes $layer]
  }
  if {$straps eq ""} {
    flow::fail "no supply strap on [join $layers ,] to keep the clock pins clear of"
    return 0
  }

  # Collect the row segments by their height and the spans that are taken in each
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set pad [expr {$padding * $site_width}]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set pins [flow::clock_cell_pins $ports]
  set taken {}
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![dict exists $pins $inst]} {
      lappend obstacles [flow::box_of $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [flow::box_of $blockage]
    }
  }
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    dict for {y spans} $segments {
      if {$y < $y2 && $y + $row_height > $y1} {
        dict lappend taken $y [list $x1 $x2]
      }
    }
  }

  # List the shifts by distance, up to 60 sites along a row and 6 rows across
  set shifts {}
  for {set sites -60} {$sites <= 60} {incr sites} {
    for {set rows_across -6} {$rows_across <= 6} {incr rows_across} {
      set dx [expr {$sites * $site_width}]
      set dy [expr {$rows_across * $row_height}]
      lappend shifts [list [expr {abs($dx) + abs($dy)}] $rows_across $sites $dx $dy]
    }
  }
  set shifts [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $shifts]]]
  set reach [expr {60 * $site_width + 6 * $row_height + $gap}]

  # Place the cells in name order, each on the nearest free site from where the tree builder put it
  set bucket 5000
  set placed_pins {}
  set moved 0
  set farthest 0
  set missed {}
  foreach inst [flow::by_name [dict keys $pins]] {
    set iterms [dict get $pins $inst]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x0 y0
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    set home [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $row_height}]]
    set local_straps [flow::boxes_near $straps $home $reach]
    set base_y [lindex [lsort -integer [dict keys $segments]] 0]
    set base_y [expr {$base_y + round(double($y0 - $base_y) / $row_height) * $row_height}]
    set done 0
    foreach shift $shifts {
      lassign $shift cost rows_across sites dx dy
      set y [expr {$base_y + $dy}]
      if {![dict exists $segments $y]} {
        continue
      }

      # Find the row segment that holds the cell on the site grid
      set fits ""
      foreach segment [dict get $segments $y] {
        lassign $segment row_x1 row_x2 row_orient
        set x [expr {$row_x1 + round(double($x0 - $row_x1) / $site_width) * $site_width + $dx}]
        if {$x >= $row_x1 && $x + $width <= $row_x2} {
          set fits [list $x $row_orient]
          break
        }
      }
      if {$fits eq ""} {
        continue
      }
      lassign $fits x row_orient

      # Keep the padding clear of the padding of everything placed or fixed in the row
      set free 1
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          lassign $span a b
          if {$x - 2 * $pad < $b && $a < $x + $width + 2 * $pad} {
            set free 0
            break
          }
        }
      }
      if {!$free} {
        continue
      }

      # Keep the trunk pins clear of the straps and of the other nets' trunk pins
      $inst setOrient [lindex [dict get {R0 {R0 MY} MX {MX R180}} $row_orient] $mirrored]
      $inst setLocation $x $y
      set near {}
      foreach iterm $iterms {
        lassign [flow::box_of $iterm] px1 py1 px2 py2
        for {set bx [expr {($px1 - $net_apart) / $bucket}]} {$bx <= ($px2 + $net_apart) / $bucket} {incr bx} {
          for {set by [expr {($py1 - $net_apart) / $bucket}]} {$by <= ($py2 + $net_apart) / $bucket} {incr by} {
            if {[dict exists $placed_pins "$bx $by"]} {
              lappend near {*}[dict get $placed_pins "$bx $by"]
            }
          }
        }
      }
      if {[flow::pins_clear $iterms $local_straps $gap] && [flow::pins_apart $iterms $near $apart $net_apart]} {
        set done 1
        break
      }
    }
    if {!$done} {
      $inst setLocation $x0 $y0
      lappend missed [$inst getName]
      continue
    }

    # Take the site and record the trunk pins
    dict lappend taken $y [list $x [expr {$x + $width}]]
    foreach iterm $iterms {
      set box [flow::box_of $iterm]
      lassign $box px1 py1 px2 py2
      for {set bx [expr {$px1 / $bucket}]} {$bx <= $px2 / $bucket} {incr bx} {
        for {set by [expr {$py1 / $bucket}]} {$by <= $py2 / $bucket} {incr by} {
          dict lappend placed_pins "$bx $by" [list {*}$box [$iterm getNet]]
        }
      }
    }
    $inst setPlacementStatus LOCKED
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > 0} {
      incr moved
    }
    set farthest [expr {max($farthest, $distance)}]
  }
  puts "flow: placed [dict size $pins] clock cell(s) with trunk pins [format %.2f $margin] um clear of the straps on\
    [join $layers ,], [format %.2f $pin_gap] um apart and [format %.2f $net_gap] um on one net,\
    [format %.2f [flow::um $farthest]] um from the tree's place at most"
  if {$missed ne ""} {
    flow::fail "[llength $missed] clock cell(s) found no clear site: [lrange $missed 0 9]"
  }
  return $moved
}

# Check that every trunk pin of some clocks lies clear of the straps and of the other clock cells' trunk pins
proc flow::check_clock_pins {ports layers margin pin_gap net_gap} {
  set gap [expr {round($margin * [flow::dbu])}]
  set apart [expr {round($pin_gap * [flow::dbu])}]
  set net_apart [expr {round($net_gap * [flow::dbu])}]
  set straps {}
  foreach layer $layers {
    lappend straps {*}[flow::strap_boxes $layer]
  }
  set pins [flow::clock_cell_pins $ports]
  set boxes {}
  dict for {inst iterms} $pins {
    foreach iterm $iterms {
      lappend boxes [list {*}[flow::box_of $iterm] [$iterm getNet] $inst]
    }
  }

  # A cell's own pins on two trunks stand as its master has them
  set near {}
  dict for {inst iterms} $pins {
    set box [flow::box_of $inst]
    set others {}
    foreach other [flow::boxes_near $boxes $box [expr {$net_apart + 1000}]] {
      if {[lindex $other 5] ne $inst} {
        lappend others $other
      }
    }
    if {![flow::pins_clear $iterms [flow::boxes_near $straps $box [expr {$gap + 1000}]] $gap]} {
      lappend near [$inst getName]
      puts "flow: [$inst getName] has a trunk pin within [format %.2f $margin] um of a strap"
    } elseif {![flow::pins_apart $iterms $others $apart $net_apart]} {
      lappend near [$inst getName]
      puts "flow: [$inst getName] has a trunk pin too near another clock cell's trunk pin"
    }
  }
  if {$near ne ""} {
    flow::fail "[llength $near] clock cell(s) have a trunk pin near a strap or another trunk's pin: [lrange [lsort $near] 0 9]"
  } else {
    puts "flow: every trunk pin of [dict size $pins] clock cell(s) is clear of the straps on [join $layers ,] and of the others"
  }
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
