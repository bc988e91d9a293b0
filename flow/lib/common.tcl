# Flow library

namespace eval flow {
  variable root [file normalize [file join [file dirname [info script]] .. ..]]
  variable platform $::env(FLOW_HOME)/platforms/asap7
  variable problems 0
}

proc flow::setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow: $name is not set"
  }
  return $default
}

proc flow::fail {message} {
  puts "FLOW ERROR: $message"
  incr flow::problems
}

# Stop the stage once every check of a step has printed
proc flow::stop_on_problems {step} {
  if {$flow::problems > 0} {
    error "flow: $step found $flow::problems problem(s)"
  }
  puts "flow: $step checks passed"
}

proc flow::begin_stage {name} {
  variable stage $name
  variable stage_dir [file join [flow::setting FLOW_BUILD] $name]
  file mkdir $stage_dir
  set_thread_count [flow::setting FLOW_THREADS 4]
  puts "flow: stage $name of [flow::setting FLOW_LEVEL]"
}

proc flow::read_kit {macro_lefs} {
  variable platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Liberty of one corner from the grade step, the macros' views last
proc flow::liberty_files {corner macro_libs} {
  variable platform

  # The typical corner is the kit's own, the others come from the grade step
  if {$corner eq "TT"} {
    set folder $platform/lib/NLDM
    set files {}
    foreach flavor {RVT LVT SLVT} {
      lappend files {*}[lsort [glob -nocomplain -directory $folder -- asap7sc7p5t_*_${flavor}_TT_nldm_2*.lib*]]
    }
  } else {
    set folder [flow::setting FLOW_LIB_DIR]
    set files [lsort [glob -nocomplain -directory $folder -- *_${corner}.lib *_${corner}.lib.gz]]
  }
  if {$files eq ""} {
    error "flow: no Liberty for corner $corner in $folder (run the grade step)"
  }
  foreach view $macro_libs {
    if {![file exists $view]} {
      error "flow: no Liberty view $view"
    }
    lappend files $view
  }
  return $files
}

proc flow::read_liberty_corner {corner macro_libs} {
  foreach lib [flow::liberty_files $corner $macro_libs] {
    read_liberty $lib
  }
}

proc flow::set_rc {} {
  variable platform
  source $platform/setRC.tcl
}

proc flow::save {} {
  variable stage_dir
  write_db [file join $stage_dir design.odb]
  write_def [file join $stage_dir design.def]
  write_verilog [file join $stage_dir design.v]
  puts "flow: saved $stage_dir/design.odb, design.def and design.v"
}

proc flow::load {stage} {
  set path [file join [flow::setting FLOW_BUILD] $stage design.odb]
  read_db $path
  puts "flow: loaded $path"
}

proc flow::dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc flow::um {value} {
  return [expr {double($value) / [flow::dbu]}]
}

proc flow::snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# SDC read that fails on an empty match

proc flow::read_sdc_checked {path mode} {
  variable sdc_misses 0
  set ::env(SIGNOFF_MODE) $mode
  set wrapped {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $wrapped {
    rename ::$command ::flow::plain_$command
    proc ::$command {args} [string map [list @CMD@ $command] {
      set found [::flow::plain_@CMD@ {*}$args]
      if {$found eq "" && [lsearch -exact $args -quiet] < 0} {
        incr ::flow::sdc_misses
        puts "FLOW ERROR: @CMD@ $args matches nothing"
      }
      return $found
    }]
  }
  set code [catch {read_sdc $path} message]
  foreach command $wrapped {
    rename ::$command {}
    rename ::flow::plain_$command ::$command
  }
  if {$code} {
    error "flow: reading $path failed: $message"
  }
  if {$sdc_misses > 0} {
    flow::fail "$sdc_misses constraint object list(s) in $path match nothing"
  }
  puts "flow: read $path in mode $mode"
}

# Checks held by every stage

proc flow::check_unconstrained {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set listed {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend listed $name
    }
  }

  # An endpoint that only a set_max_delay times (a reset synchronizer's first stage) still has a slack
  set loose {}
  foreach name $listed {
    if {[flow::is_unread_input $name]} {
      puts "flow: $name is an input that nothing reads"
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    set slack [expr {$object eq "" ? "" : [get_property $object slack_max]}]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      puts "flow: $name is timed by an exception alone (slack [format %.1f $slack])"
    } else {
      lappend loose $name
    }
  }

  # A report that mentions endpoints but lists none was not understood, so it fails too
  if {$listed eq "" && [regexp -nocase {unconstrained} $text]} {
    flow::fail "cannot read the endpoint list in $report"
  } elseif {$loose ne ""} {
    flow::fail "[llength $loose] unconstrained endpoint(s), see $report"
  } else {
    puts "flow: no unconstrained endpoint"
  }
}

# An input port whose net has no load, which the timer lists as an endpoint once its delay names a reference pin
proc flow::is_unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1}]
}

proc flow::check_supplies {{placed 1}} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {$loose < 10} {
          puts "FLOW ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
        incr loose
      }
    }
  }
  if {$loose > 0} {
    flow::fail "$loose supply pin(s) unconnected"
  }
  set options [expr {$placed ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      flow::fail "power grid of $net: $message"
    }
  }
  puts "flow: supplies checked"
}

proc flow::check_macros {allowed_orients} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      flow::fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[lsearch -exact $allowed_orients [$inst getOrient]] < 0} {
      flow::fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow::fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      flow::fail "macro $name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        flow::fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "flow: [llength $macros] macro(s) checked"
}

# Timing summary at the slow corner

proc flow::report_timing_summary {} {
  variable stage_dir
  set report [file join $stage_dir timing.rpt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 3 >> $report
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set stream [open [file join $stage_dir metrics.txt] w]
  puts $stream "wns_ns [format %.3f [expr {min(0.0, $setup) / 1000.0}]]"
  puts $stream "worst_setup_ns [format %.3f [expr {$setup / 1000.0}]]"
  puts $stream "tns_ns [format %.3f [expr {$tns / 1000.0}]]"
  puts $stream "hold_ns [format %.3f [expr {$hold / 1000.0}]]"
  close $stream
  puts "flow: worst setup slack [format %.1f $setup] ps, TNS [format %.1f $tns] ps, worst hold slack [format %.1f $hold] ps"
}

proc flow::write_metric {key value} {
  variable stage_dir
  set stream [open [file join $stage_dir metrics.txt] a]
  puts $stream "$key $value"
  close $stream
}

# Global route on the saved placement, only to count congestion
proc flow::report_congestion {} {
  variable stage_dir
  set report [file join $stage_dir congestion.rpt]
  file delete -force $report
  global_route -allow_congestion -congestion_report_file $report
  set markers 0
  if {[file exists $report]} {
    set stream [open $report]
    set markers [regexp -all {<item>|violation|\n} [read $stream]]
    close $stream
  }
  flow::write_metric overflow_gcells $markers
  puts "flow: global route estimate left $markers congestion marker(s)"
}

# Drivers of the nets that break a slew or capacitance limit, other than ports and the clock network
proc flow::limit_drivers {} {
  set report [file join $flow::stage_dir limit_drivers.rpt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set drivers [dict create]
  foreach line $lines {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      error "flow: cannot read the limit report line '$line'"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin is_register_clock]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# Next larger cell of the same function, threshold voltage and family, or nothing
proc flow::next_size {master dont_use} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} $master -> family drive fraction flavour suffix]} {
    return ""
  }
  set current [expr {$drive + ($fraction ne "" ? 0.5 : 0.0)}]
  set best ""
  set best_drive 0
  foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\\d+)(p\\d+)?f?${suffix}\$" $name -> other other_fraction]} {
      continue
    }
    set skip 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set value [expr {$other + ($other_fraction ne "" ? 0.5 : 0.0)}]
    if {!$skip && $value > $current && ($best eq "" || $value < $best_drive)} {
      set best $name
      set best_drive $value
    }
  }
  return $best
}

# Size up the drivers of nets over a limit, a step at a time, before the repair buffers them
proc flow::size_limit_drivers {dont_use rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [flow::limit_drivers]
    set sized 0
    foreach name $drivers {
      set inst [get_cells $name]
      set next [flow::next_size [get_property $inst ref_name] $dont_use]
      if {$next ne ""} {
        replace_cell $inst $next
        incr sized
      }
    }
    estimate_parasitics -placement
    puts "flow: sizing round $round made $sized of [llength $drivers] driver(s) of nets over a limit larger"
    if {$sized == 0} {
      break
    }
  }
}
