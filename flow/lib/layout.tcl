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

# Clock latency and skew at the register clock pins, one corner at a time
proc flow::report_clock_tree {corners} {
  variable stage_dir
  set report [file join $stage_dir clock.rpt]
  file delete -force $report
  foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
    set stream [open $report]
    set text [read $stream]
    close $stream

    # Take the rising edge's figures of the corner just written
    set section [string range $text [string last "rise -> rise" $text] end]
    if {[regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\s*\n\s*([-\d.]+) skew} $section -> early late skew]} {
      flow::write_metric clock_latency_${corner}_ps "$early $late"
      flow::write_metric clock_skew_${corner}_ps $skew
      puts "flow: $corner clock latency $early to $late ps, skew $skew ps at the registers"
    } else {
      flow::fail "cannot read the clock latency of $corner in $report"
    }
  }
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
proc flow::hook {name} {
  set folder [flow::setting FLOW_HOOKS none]
  set path [file join $folder $name.tcl]
  if {$folder eq "none" || ![file exists $path]} {
    puts "flow: no hook $name, so the step is left to the plain commands"
    return
  }
  uplevel #0 [list source $path]
}
