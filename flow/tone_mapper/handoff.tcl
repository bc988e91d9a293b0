# Top hand-off views and constraints

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set handoff_step [flow::setting FLOW_STEP]
set handoff_mode [flow::setting FLOW_MODE]
flow::begin_stage $handoff_step

# Liberty of a corner with the partition views of the same corner
proc read_top_liberty {timing_corner {per_corner 0}} {
  global macro_libs partition_views
  set tables [lsearch -all -inline -not -glob $macro_libs *tone_partition_*]
  set files [flow::liberty_files $timing_corner $tables]
  set partition_view [file join $partition_views tone_partition_$timing_corner.lib]
  if {![file exists $partition_view]} {
    error "flow: no partition view $partition_view"
  }
  lappend files $partition_view
  foreach lib $files {
    if {$per_corner} {
      read_liberty -corner $timing_corner $lib
    } else {
      read_liberty $lib
    }
  }
}

if {$handoff_step eq "views"} {
  set view_corner [flow::setting FLOW_CORNER]

  # Load the top at one corner only, since a second corner would leak into the view
  read_top_liberty $view_corner
  flow::read_kit $macro_lefs
  flow::load final

  # Drop the input drivers, which would count into every arc of the view
  set source [open [flow::setting FLOW_SDC]]
  set view_sdc [file join $flow::stage_dir views_${handoff_mode}_$view_corner.sdc]
  set target [open $view_sdc w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target

  # Read the mode's constraints on the built tree and the extracted wires
  # The constraints hold scan_en and test_mode in each mode, so every mode gets a view of its own.
  set ::clock_tree_built 1
  flow::read_sdc_checked $view_sdc $handoff_mode
  set_propagated_clock [all_clocks]
  set spef [file join $flow::stage_dir ${design}_${handoff_mode}_$view_corner.spef]
  flow::set_rc
  extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  if {$handoff_mode eq "func"} {
    file rename -force $spef [file join $flow::stage_dir ${design}_$view_corner.spef]
  } else {
    file delete $spef
  }

  # Write the timing view
  set view_name [expr {$handoff_mode eq "func" ? "${design}_$view_corner" : "${design}_${handoff_mode}_$view_corner"}]
  set view_lib [file join $flow::stage_dir $view_name.lib]
  write_timing_model -library_name $view_name -cell_name $design $view_lib

  # Report the insertion of each clock that the view carries, at an ideal clock edge
  set stream [open $view_lib]
  set text [read $stream]
  close $stream
  set lines {}
  foreach clock {clk hclk} {
    set pin_start [string first "pin(\"$clock\")" $text]
    if {$pin_start < 0} {
      error "flow: no pin $clock in $view_lib"
    }
    set pin_text [string range $text $pin_start [expr {$pin_start + 4000}]]
    set insertion {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)[^\}]*\}\s*cell_fall\([^)]*\) \{\s*values\("([-0-9.]+)} $kind]
      if {![regexp $pattern $pin_text -> rise fall]} {
        error "flow: no ${kind}_clock_tree_path on $clock in $view_lib"
      }
      lappend insertion [format %.1f [expr {$kind eq "min" ? min($rise, $fall) : max($rise, $fall)}]]
    }
    lappend lines "$clock $insertion"
    puts "flow: $view_name carries a $clock insertion of [join $insertion { to }] ps"
  }
  set stream [open [file join $flow::stage_dir insertion_$view_name.txt] w]
  puts $stream [join $lines \n]
  close $stream

  # Write the abstract once, at the setup corner of the functional mode
  if {$handoff_mode eq "func" && $view_corner eq $corner} {
    set abstract [file join $flow::stage_dir abstract.lef]
    write_abstract_lef -bloat_occupied_layers $abstract

    # Find the monitor keep-out, the box that the floorplan obstructs on every layer it names
    set block [ord::get_db_block]
    set keepout {}
    set keepout_found {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [[$box getTechLayer] getName]
      if {$layer ni $keepout_layers} {
        continue
      }
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$keepout eq ""} {
        set keepout $corners
      } elseif {$corners ne $keepout} {
        flow::fail "obstruction on $layer at $corners differs from the keep-out at $keepout"
      }
      lappend keepout_found $layer
    }
    if {[lsort $keepout_found] ne [lsort $keepout_layers]} {
      error "flow: the keep-out is obstructed on [lsort $keepout_found], expected $keepout_layers"
    }
    lassign [lmap value $keepout {flow::um $value}] x1 y1 x2 y2
    set die [$block getDieArea]
    set width [flow::um [$die xMax]]
    set height [flow::um [$die yMax]]
    if {$y1 != 0.0} {
      error "flow: the keep-out at $x1 $y1 $x2 $y2 does not touch the south edge"
    }

    # Replace the whole-die obstruction below M8 by three boxes around the keep-out, so that the chip can reach the
    # monitor from the south edge. M8 and M9 pass over the keep-out and keep their obstruction.
    set stream [open $abstract]
    set lef [read $stream]
    close $stream
    set full [format {RECT  0 0 %s %s ;} [regsub {\.?0+$} [format %.3f $width] {}] [regsub {\.?0+$} [format %.3f $height] {}]]
    set around [list \
      [format {RECT  0 0 %.3f %.3f ;} $x1 $height] \
      [format {RECT  %.3f 0 %.3f %.3f ;} $x2 $width $height] \
      [format {RECT  %.3f %.3f %.3f %.3f ;} $x1 $y2 $x2 $height]]
    set obs_start [string first "\n  OBS\n" $lef]
    set obs_end [string first "\n  END\n" $lef $obs_start]
    if {$obs_start < 0 || $obs_end < 0} {
      error "flow: no obstruction section in $abstract"
    }
    set section {}
    set layer ""
    set cut 0
    foreach line [split [string range $lef $obs_start+1 $obs_end-1] \n] {
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend section $line
      } elseif {[string trim $line] eq $full && $layer ni {M8 M9}} {
        foreach rect $around {
          lappend section "     $rect"
        }
        incr cut
      } elseif {[regexp {^\s*RECT} $line] && $layer ni {M8 M9}} {
        error "flow: unexpected obstruction on $layer in $abstract: $line"
      } else {
        lappend section $line
      }
    }
    if {$cut == 0} {
      error "flow: no whole-die obstruction found in $abstract"
    }

    # Check that the supply pins lie on M9 alone
    foreach net {VDD VSS} {
      if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $lef -> pin_text]} {
        error "flow: no $net pin in $abstract"
      }
      set layers [lsort -unique [regexp -all -inline {LAYER \S+} $pin_text]]
      if {$layers ne {{LAYER M9}}} {
        flow::fail "$net pin on [join $layers {, }], expected M9"
      }
    }
    set note [format {# Monitor keep-out %.3f %.3f %.3f %.3f left free on %d layers below M8, from the layout's obstructions} \
      $x1 $y1 $x2 $y2 $cut]
    set header_end [string first "\n" $lef]
    set lef "[string range $lef 0 $header_end]$note\n[string range $lef $header_end+1 $obs_start][join $section \n][string range $lef $obs_end end]"
    set stream [open [file join $flow::stage_dir $design.lef] w]
    puts -nonewline $stream $lef
    close $stream
    file delete $abstract
    puts "flow: wrote $design.lef with the keep-out free on $cut layers"
  }
  flow::stop_on_problems "views"
  puts "flow: wrote the $handoff_mode $view_corner view of $design"
} elseif {$handoff_step eq "constraints"} {

  # Load the routed top with the setup and hold corners
  set timing_corners {SS_eol FF_eol}
  define_corners {*}$timing_corners
  foreach timing_corner $timing_corners {
    read_top_liberty $timing_corner 1
  }
  flow::read_kit $macro_lefs
  flow::load final

  # Read the mode's constraints on the parasitics that the views hand off, so the port budgets take their reference
  # from the built tree
  proc read_view_parasitics {corners} {
    foreach timing_corner $corners {
      read_spef -corner $timing_corner [file join [flow::setting FLOW_BUILD] views ${::design}_$timing_corner.spef]
    }
  }
  read_view_parasitics $timing_corners
  set ::clock_tree_built 1
  flow::read_sdc_checked [flow::setting FLOW_SDC] $handoff_mode
  set_propagated_clock [all_clocks]

  # Read the wires again, because a port load set after them is timed wrongly until then
  read_view_parasitics $timing_corners

  # Write the constraints as read, without the sign-off helper that the committed file sources
  set handoff_sdc [file join $flow::stage_dir ${design}_$handoff_mode.sdc]
  write_sdc -digits 3 $handoff_sdc

  # Drop the library name of the port drivers, which the timer takes from the slow corner and which would stop the
  # file at every other corner
  set stream [open $handoff_sdc]
  set text [read $stream]
  close $stream
  set drivers [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text]
  set stream [open $handoff_sdc w]
  puts -nonewline $stream $text
  close $stream
  puts "flow: wrote $handoff_sdc with $drivers port drivers free of a corner's library"

  # Record the worst slack of each corner, which the constraints check reads back
  set stream [open [file join $flow::stage_dir slack_$handoff_mode.txt] w]
  foreach timing_corner $timing_corners {
    set scene [sta::find_scene $timing_corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts $stream "$timing_corner setup [format %.3f $setup] hold [format %.3f $hold]"
    puts "flow: $handoff_mode at $timing_corner, worst setup slack [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  }

  # Count the ports that reach a setup and a hold check, which a lost port delay changes
  set timed {max 0 min 0}
  foreach port [get_ports *] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        dict incr timed $side
      }
    }
  }
  puts $stream "ports setup [dict get $timed max] hold [dict get $timed min]"
  close $stream

  # Write the netlists once, with and without the physical cells
  if {$handoff_mode eq "func"} {
    write_verilog -include_pwr_gnd [file join $flow::stage_dir ${design}_physical.v]
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical [file join $flow::stage_dir $design.v]

    # Name the parasitics of each partition instance for the reader of the top's
    set instances [lsort -dictionary [lmap inst [get_cells -filter "ref_name == $partition_master" *] {get_full_name $inst}]]
    if {[llength $instances] != 4} {
      flow::fail "[llength $instances] instances of $partition_master found, expected 4"
    }
    set stream [open [file join $flow::stage_dir ${design}_spef_paths.txt] w]
    puts $stream "# Parasitics of $design at CORNER (SS_eol, TT or FF_eol): the top's own nets, then each partition instance"
    puts $stream "read_spef -corner CORNER ${design}_CORNER.spef"
    foreach instance $instances {
      puts $stream "read_spef -corner CORNER -path $instance ${partition_master}_CORNER.spef"
    }
    close $stream
  }
  flow::stop_on_problems "hand-off constraints"
  puts "flow: wrote the $handoff_mode constraints of $design"
} else {
  error "flow: unknown hand-off step $handoff_step"
}
