# Macro clock arrivals and hold slack

# Return the files named by an environment variable, each readable
proc input_files {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "macro_timing: $name is not set"
  }
  foreach path $::env($name) {
    if {![file isfile $path] || ![file readable $path]} {
      error "macro_timing: cannot read $path ($name)"
    }
  }
  return $::env($name)
}

# Format a time in ps, or none where the timer has no figure
proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

set design $::env(MACRO_DESIGN)
set mode $::env(MACRO_MODE)
set corner $::env(MACRO_CORNER)
set out $::env(MACRO_OUT)
puts "macro_timing: $design in $mode at $corner"

# Read the corner's libraries and the routed netlist
foreach lib [input_files MACRO_LIBERTY] {
  read_liberty $lib
}
read_verilog [input_files MACRO_NETLIST]
link_design $design

# Read the parasitics, then the mode's constraints with the tree built
# The parasitics are read again after the constraints, because a port load set after them is timed wrongly until then.
set spef [input_files MACRO_SPEF]
read_spef $spef
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [input_files MACRO_SDC]
set_propagated_clock [all_clocks]
read_spef $spef
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "macro_timing: cannot read the annotation report:\n$text"
}
puts "macro_timing: $unannotated driver(s) without parasitics"
set names [lsearch -all -inline -regexp [split $text \n] {^\s+\S+\s*$}]
foreach name [lrange $names 0 9] {
  puts "macro_timing: without parasitics [string trim $name]"
}

# Time each macro's clock pin and input pins
set macros [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $macros] == 0} {
  error "macro_timing: no macro in $design"
}
set lines {}
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
  set clock_pin ""
  set worst ""
  set worst_pin none
  foreach pin [get_pins -of_objects $macro] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} {
      set clock_pin $pin
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {[figure $slack] ne "none" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin $name
    }
  }
  if {$clock_pin eq ""} {
    error "macro_timing: [get_full_name $macro] has no clk pin"
  }
  set early [figure [get_property $clock_pin arrival_min_rise]]
  set late [figure [get_property $clock_pin arrival_max_rise]]
  set line "macro [get_full_name $macro] [get_property $macro ref_name] corner $corner early $early late $late\
            hold [figure $worst] at $worst_pin"
  puts "macro_timing: $line"
  lappend lines $line
}

# Write the figures
set stream [open $out w]
puts $stream [join $lines \n]
close $stream
puts "macro_timing: [llength $lines] macros written to $out"
