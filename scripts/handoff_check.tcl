# Hand-off timing read-back

# Return the files named by an environment variable, each readable
proc input_files {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "handoff_check: $name is not set"
  }
  foreach path $::env($name) {
    if {![file isfile $path] || ![file readable $path]} {
      error "handoff_check: cannot read $path ($name)"
    }
  }
  return $::env($name)
}

proc write_file {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# Clear the session's folder
set start [clock seconds]
set role $::env(CHECK_ROLE)
set design $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
foreach old [glob -nocomplain -directory $out_dir *.txt] {
  file delete $old
}
puts "handoff_check: $role of $design, $mode at $corner, into $out_dir"

# Read the libraries and link the netlist
# The constraints check times both corners in one session, as the stage that wrote the constraints did, because the
# timer's figures with two corners loaded differ from those of one corner alone by up to 0.1 ps.
if {$role eq "sdc"} {
  set corners $corner
  define_corners {*}$corners
  set liberty {}
  foreach timing_corner $corners {
    foreach lib [input_files CHECK_LIBERTY_$timing_corner] {
      read_liberty -corner $timing_corner $lib
      lappend liberty $lib
    }
  }
} else {
  set corners {}
  set liberty [input_files CHECK_LIBERTY]
  foreach lib $liberty {
    read_liberty $lib
  }
}
foreach netlist [input_files CHECK_NETLIST] {
  read_verilog $netlist
}
link_design $design
puts "handoff_check: linked $design with [llength $liberty] Liberty files"

# Annotate the routed wires, which a boundary netlist has none of
proc read_parasitics {} {
  if {$::role eq "sdc"} {
    foreach timing_corner $::corners {
      read_spef -corner $timing_corner [input_files CHECK_SPEF_$timing_corner]
    }
  } elseif {$::role eq "layout"} {
    read_spef [input_files CHECK_SPEF]
  }
}
read_parasitics

# Port delays of a view's boundary netlist
# The reference pin of a port delay lies inside the level, so the delay is moved by the clock arrival at that pin
# in the level's own timing, early for the launch of an input and the capture of a hold check, late otherwise.
proc boundary_delay {command args} {
  set clock ""
  set side ""
  set value ""
  set objects {}
  set words {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock {
        set clock [lindex $args [incr i]]
        lappend words -clock $clock
      }
      -reference_pin {
        incr i
      }
      -max - -min {
        set side [string range $word 1 end]
        lappend words $word
      }
      -add_delay - -clock_fall - -rise - -fall {
        lappend words $word
      }
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          lappend objects $word
        }
      }
    }
  }
  if {$clock eq "" || $side eq "" || $value eq ""} {
    error "handoff_check: cannot read $command $args"
  }
  if {[catch {get_name $clock} clock_name]} {
    set clock_name $clock
  }
  set kind [expr {$command eq "set_input_delay" ? ($side eq "max" ? "late" : "early") : ($side eq "max" ? "early" : "late")}]
  if {![info exists ::reference($clock_name,$kind)]} {
    error "handoff_check: the level's timing gives no $kind arrival of $clock_name"
  }
  set offset $::reference($clock_name,$kind)
  set moved [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
  incr ::translated(adjusted)
  ::handoff_check::plain_$command {*}$words $moved {*}$objects
}

# Read a hand-off constraints file on a boundary netlist
# Commands that name cells or pins inside the level are left out, because the view already holds what they
# constrain. Other commands are read as written, and one that names an inner object without being listed here stops
# the check.
proc read_boundary_sdc {path} {
  namespace eval ::handoff_check {}
  array set ::translated {read 0 adjusted 0 inner 0}
  set inner {get_cells get_pins get_lib_cells get_nets}
  set kept {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_load set_driving_cell
            set_max_transition set_timing_derate set_false_path set_max_delay set_min_delay set_multicycle_path
            set_input_transition current_design}
  foreach command $inner {
    rename ::$command ::handoff_check::plain_$command
    proc ::$command {args} [list return "INNER:[list $command] \$args"]
  }
  foreach command [concat $kept set_input_delay set_output_delay] {
    rename ::$command ::handoff_check::plain_$command
  }
  foreach command $kept {
    proc ::$command {args} [string map [list @CMD@ $command] {
      if {[string first "INNER:" $args] >= 0} {
        incr ::translated(inner)
        return
      }
      incr ::translated(read)
      ::handoff_check::plain_@CMD@ {*}$args
    }]
  }
  foreach command {set_input_delay set_output_delay} {
    proc ::$command {args} [string map [list @CMD@ $command] {
      boundary_delay @CMD@ {*}$args
    }]
  }
  set code [catch {source $path} message]
  foreach command [concat $inner $kept set_input_delay set_output_delay] {
    rename ::$command {}
    rename ::handoff_check::plain_$command ::$command
  }
  if {$code} {
    error "handoff_check: reading $path on the boundary netlist failed: $message"
  }
}

# Read the constraints with the tree built
set sdc [input_files CHECK_SDC]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if {$role eq "views"} {
  set stream [open [input_files CHECK_REFERENCE]]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 4 && [lindex $line 0] eq "reference"} {
      lassign $line - clock early late
      set ::reference($clock,early) $early
      set ::reference($clock,late) $late
    }
  }
  close $stream
  read_boundary_sdc $sdc
  puts "handoff_check: read $sdc with $::translated(read) commands as written, $::translated(adjusted) port delays\
    moved to the clock arrival inside the level and $::translated(inner) commands on inner objects left out"
} else {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Read the wires again, because a port load set after them is timed wrongly until then
if {$role ne "views"} {
  read_parasitics

  # Count the drivers without parasitics that drive a load, since an output left open has no net to annotate
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set listed 0
  set loaded 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    incr listed
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "handoff_check: cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
      puts "handoff_check: $name drives a load without parasitics"
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> reported] || $reported != $listed} {
    error "handoff_check: cannot read the annotation report:\n$text"
  }
  puts "handoff_check: [llength $liberty] Liberty files, $listed driver(s) without parasitics, $loaded of them with a load"
  set lines [list "unannotated $loaded"]
} else {
  set lines {}
}
puts "handoff_check: read $sdc in mode $mode"

# Record the clock arrival at each reference pin of the port delays, as this session reads them
if {$role eq "layout"} {
  set written [file join $out_dir constraints.sdc]
  write_sdc -digits 6 $written
  set stream [open $written]
  set text [read $stream]
  close $stream
  file delete $written
  set pairs [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{\S+\}\] [^\n]*?-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  set references {}
  foreach pair $pairs {
    regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $pair -> clock pin
    dict set references $clock $pin 1
  }
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      error "handoff_check: $clock has the reference pins [dict keys $pins], expected one"
    }
    set pin [lindex [dict keys $pins] 0]
    with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "handoff_check: cannot read the arrival of $clock at $pin:\n$text"
    }
    lappend lines "reference $clock $early $late"
    puts "handoff_check: $clock reaches the reference pin $pin at $early to $late ps"
  }
}

# Record the worst slack and that of each port that is no clock source
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
lappend lines "worst setup [format %.3f $setup] hold [format %.3f $hold]"
foreach timing_corner $corners {
  set scene [sta::find_scene $timing_corner]
  set corner_setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set corner_hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  lappend lines "corner $timing_corner setup [format %.3f $corner_setup] hold [format %.3f $corner_hold]"
  puts "handoff_check: at $timing_corner, worst setup [format %.1f $corner_setup] ps, hold [format %.1f $corner_hold] ps"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_list [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]]
set timed {max 0 min 0}
set ports 0
foreach port $port_list {
  lassign $port name object
  set values {}
  foreach side {max min} {
    set slack [get_property $object slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      dict incr timed $side
      lappend values [format %.3f $slack]
    } else {
      lappend values none
    }
  }
  if {$name ni $clock_ports} {
    lappend lines "port $name [get_property $object direction] setup [lindex $values 0] hold [lindex $values 1]"
    incr ports
  }
}
lappend lines "ports setup [dict get $timed max] hold [dict get $timed min]"
write_file [file join $out_dir slack.txt] [join $lines \n]\n

# Record the port slack again without the reconvergence credit
# An output delay counts from a register clock pin inside the level, whose clock path the launching register shares,
# and the credit for that shared path is lost once the level is a view at the chip.
if {$role eq "layout"} {
  sta::set_crpr_enabled 0
  set lines {}
  foreach port $port_list {
    lassign $port name object
    if {$name in $clock_ports} {
      continue
    }
    set values {}
    foreach side {max min} {
      set slack [get_property $object slack_$side]
      lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.3f $slack] : "none"}]
    }
    lappend lines "port $name [get_property $object direction] setup [lindex $values 0] hold [lindex $values 1]"
  }
  write_file [file join $out_dir slack_without_credit.txt] [join $lines \n]\n
  sta::set_crpr_enabled 1
}
puts "handoff_check: worst setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $ports ports recorded"
write_file [file join $out_dir done] "role $role mode $mode corner $corner seconds [expr {[clock seconds] - $start}]\n"
