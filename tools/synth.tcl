# Synthesis for gatesyn

# Take the key=value words
array set option {blackbox "" slvt_share 0.25 threads 4}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: '$word' is not key=value"
    }
    set option($key) $value
}
foreach key {top out libs sdc sources} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key= is missing"
    }
}
set top $option(top)
set out $option(out)
file mkdir $out
puts "synth: $top into $out"

set_thread_count $option(threads)

# Read the aged slow libraries, macros last
set flavours {RVT LVT SLVT}
foreach family {INVBUF SIMPLE AO OA SEQ} {
    foreach flavour $flavours {
        set suffix [expr {$family eq "SEQ" ? ".lib" : ".lib.gz"}]
        read_liberty [file join $option(libs) asap7sc7p5t_${family}_${flavour}_SS_eol$suffix]
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty [file join $option(libs) $macro.lib]
}

# Read the technology for wire estimates
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells that the scan swap or the router cannot take
# Only DFFHQNx1 to x3 are left, since every flop must have a rising-edge scan twin (SDFH) for the scan swap.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
}

# Read the design
set source_list {}
set handle [open $option(sources)]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend source_list $line
    }
}
close $handle
if {$option(blackbox) ne ""} {
    read_rtl -top $top -blackbox $option(blackbox) -ignore_assertions $source_list
} else {
    read_rtl -top $top -ignore_assertions $source_list
}

# Keep registers by name, in the polarity of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops -keep_macros
set_reset_gates -where_needed
set_keep_hierarchy -all -across

# Constrain
read_sdc -read_dir /opt/signoff $option(sdc)

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Keep the kit cells of the reset bypass as instantiated
set bypass [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_R || ref_name =~ INVx1_ASAP7_75t_R"]
if {[llength $bypass]} {
    set_dont_touch $bypass
}
puts "synth: [llength $bypass] reset bypass cells kept"

# Build
synthesize -provable -stages $out/stages

# Count threshold flavours and cells under each instance of the level
set count(R) 0
set count(L) 0
set count(SL) 0
set others 0
array set under {}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> tag]} {
        incr count($tag)
    } else {
        incr others
    }
    if {![regexp {^(u_[^./]+)[./]} [get_full_name $cell] -> instance]} {
        set instance "(own)"
    }
    incr under($instance)
}
set handle [open $out/instances.rpt w]
foreach instance [lsort [array names under]] {
    puts $handle [format "%-24s %7d" $instance $under($instance)]
}
close $handle
set cells [expr {$count(R) + $count(L) + $count(SL)}]
set share [expr {$cells ? double($count(SL)) / $cells : 0.0}]
set handle [open $out/flavours.rpt w]
puts $handle [format "cells %d RVT %d LVT %d SLVT %d macros %d SLVT_share %.4f" \
    $cells $count(R) $count(L) $count(SL) $others $share]
close $handle
puts [format "synth: %d cells, %d RVT, %d LVT, %d SLVT (%.1f%%)" \
    $cells $count(R) $count(L) $count(SL) [expr {100 * $share}]]

# Write the reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format full > $out/paths.rpt
report_checks -path_count 500 -format end > $out/endpoints.rpt
report_check_types -violators > $out/electrical.rpt
report_self_check > $out/self_check.rpt
write_register_record -flat $out/registers.tsv

# Stop above the SLVT share, before a netlist is written
# SLVT is held only by this check, since synthesis already prices the leakiest twin of each cell.
file delete $out/synth.v
if {$share > $option(slvt_share)} {
    puts "synth: FAIL SLVT share [format %.3f $share] is over $option(slvt_share)"
    exit 1
}
write_netlist -flat -paths $out/synth.v
puts "synth: PASS"
