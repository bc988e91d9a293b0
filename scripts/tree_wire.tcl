# Routed wire of the nets that a register group drives

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join $flow::root flow [flow::setting FLOW_LEVEL] setup.tcl]
flow::begin_stage tree_wire

# Load the routed level
flow::read_kit $macro_lefs
read_db [flow::setting TREE_FROM]
set block [ord::get_db_block]
set dbu [flow::dbu]

# Walk each net back through repair buffers to the first driver that is not one
proc root_driver {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(rebuffer|load_slew|max_length|max_cap|split|wire|fanout)\d+$} [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Sum the wire of every net under each group's registers
set groups [flow::setting TREE_GROUPS]
set totals [dict create]
foreach group $groups {
  dict set totals $group [list 0 0 0.0]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set root [root_driver $net]
  foreach group $groups {
    if {[string match $group $root]} {
      lassign [dict get $totals $group] roots nets length
      set wire [$net getWire]
      set net_length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
      dict set totals $group [list $roots [expr {$nets + 1}] [expr {$length + $net_length}]]
      break
    }
  }
}
foreach group $groups {
  lassign [dict get $totals $group] roots nets length
  if {$nets == 0} {
    error "tree_wire: no routed net under $group"
  }
  puts [format "tree_wire: %-40s %5d nets %10.1f um" $group $nets $length]
}
