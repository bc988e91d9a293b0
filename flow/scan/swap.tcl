# Scan flop swap

namespace eval scan {}

# Scan twin of a plain flop, or nothing where the kit has none
proc scan::twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

proc scan::is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Area that the swap will add, for sizing the outline before it runs
proc scan::added_area {} {
  set added 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    set twin [scan::twin $name]
    if {$twin ne ""} {
      set added [expr {$added + [flow::master_area $twin] - [flow::master_area $name]}]
    }
  }
  return $added
}

# Swap every plain flop for its scan twin, SE on scan_en and SI left for stitching
proc scan::swap {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![scan::is_flop $name] || [string match SDF* $name]} {
      continue
    }
    set twin [scan::twin $name]
    if {$twin eq ""} {
      lappend kept "[$inst getName] ($name)"
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flop(s) to scan flops"
  return $kept
}
